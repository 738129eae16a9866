ccu_top: routed top, insertion delay and sign-off
=================================================

The first routed top met timing in the flow and in sign-off, with no router or DRC violation. Both
clocks were delayed at their ports to a mean flop latency of 510 ps at SS on estimated wires, so
that the port registers stand near the 595 ps to which the streamer and the fabric neighbours
balance (S3). On the extracted netlists of both levels, the lowest port register of clk_core came
out 0.7 ps above the 495 ps bound of the insertion check::

   clk_core ss: 14116 sinks, latest 559.0 ps (u_edge_stage.g_slot[2].u_ram.u_macro/rclk)
   clk_core ss: 1337 port registers, midway 495.7 to 518.6 ps
   clk_fab ss: 145 port registers, midway 503.6 to 507.3 ps

The delay chain is sized on the placement's estimate of the tree, which extraction reads about
15 ps faster, so the target went up to 525 ps. In that run the chain left the flops at 530.5 ps
mean on estimated wires. This took the lowest port register 12 ps clear of the
bound, and the latest sink stays 30 ps under 595 ps. The second run also carries the partition's
narrower boundary and twelve find contexts, so its cell counts differ.

==================================  ===============  ===============
Figure                              target 510 ps    target 525 ps
==================================  ===============  ===============
clk_core latest sink, SS (ps)       559.0            565.2
clk_core skew, SS / FF (ps)         41.6 / 28.5      39.7 / 24.9
clk_core port registers, SS (ps)    495.7 to 518.6   508.1 to 529.5
clk_fab port registers, SS (ps)     503.6 to 507.3   514.8 to 518.5
clk_fab skew, SS / FF (ps)          6.7 / 10.0       8.8 / 12.7
flat setup, func SS (ps)            131.2            99.7
flat hold, func FF (ps)             11.8             10.4
flat hold, shift FF (ps)            12.0             11.9
==================================  ===============  ===============

Insertion and skew are the project's own check, on the final netlists of both levels with each
partition's parasitics read at its four instances. Skew is the spread of the sinks' latencies taken
midway between early and late, so the timer's derates do not count twice.

Both sign-off runs failed only where the layout is not at fault. The lockup latches of the scan
chains have no entry in the configuration, a reset gates the fabric FIFOs' pointer synchronizers
between their stages, and the stitched chains drove the partitions' scan inputs and the top's scan
outputs where the RTL ties them to 0. The testbench therefore stopped the workload on the final
netlist ("scan_out not 0"), so power and IR drop of the top were not measured, and equivalence found
the partitions' 32 scan inputs changed. Placement, grid, routing, DRC, LVS, slack in both modes at
SS, TT and FF, clocks, electrical checks and the partitions' views passed in both runs.

==============================  ===============  ===============
Sign-off figure                 target 510 ps    target 525 ps
==============================  ===============  ===============
setup slack, func SS (ns)       0.133            0.094
hold slack, func FF (ns)        0.012            0.010
hold slack, shift FF (ns)       0.012            0.010
clk_core mean latency, SS (ns)  0.512            0.523
clk_fab mean latency, SS (ns)   0.504            0.521
register skew (ns)              0.081            0.075
placed cells                    39042            33956
cell area (um2)                 6249.1           5335.0
die (um)                        362.88 x 181.44  341.28 x 170.64
router and DRC violations       0                0
==============================  ===============  ===============
