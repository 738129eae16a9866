ccu_lane: twelve find contexts and 12-bit boundary
=================================================

The partition was rebuilt from synthesis after the RTL went to twelve find contexts and carried
vertices across its boundary as 12-bit local indices. The flow ran unchanged. The outline grew by
4.32 um of width to keep 52% of the core less the banks, and the registers grew from 1,442 to 1,719.

Every check of the layout passed in sign-off: placement, grid, routing, DRC, LVS, setup and hold in
both modes at SS, TT and FF, clocks, electrical checks, power and static IR drop. The run failed
only on the testbench's side. Mutants caught 23 of 30 (76.7%, at least 85% is asked), and every
gate-level run stopped on an assertion of the label output block at 1 ns, before the reset had
settled, in the top's RTL that surrounds the partition's netlist.

=============================  ===============  ===============
Figure (sign-off)              eight contexts   twelve contexts
=============================  ===============  ===============
setup slack, func SS (ns)      0.160            0.108
hold slack, func FF (ns)       0.015            0.016
clock latency, SS (ns)         0.127            0.123
clock skew (ns)                0.027            0.020
IR drop (% of supply)          0.43             0.33
placed cells                   8921             10516
cell area (um2)                1309.6           1570.9
die (um)                       45.36 x 105.84   49.68 x 105.84
router and DRC violations      0                0
=============================  ===============  ===============
