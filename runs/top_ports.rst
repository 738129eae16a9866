ccu_top: clock latency and slack at the ports, and what the hand-off views show
===============================================================================

The insertion check reads the latency of the port registers at SS only, as its lower bound needs.
For the integration manual the same registers were read at SS and FF, and the slack left at each
interface was read in both modes. Both sessions ran in OpenSTA on the final netlists and
parasitics of the current build, whose sign-off figures are those recorded for ``top-13`` and
``lane-6``, with each partition's parasitics read at its four instances (``scripts/flat_design.tcl``)
and the SRAMs' typical views derated by 10%. Every figure below is therefore an estimate.

Latency at the port registers
-----------------------------

The session read ``constraints/ccu_top.func.sdc``, propagated both clocks and took, for each
interface, the flops in the fanout of its input ports and the fanin of its output ports, as
``scripts/clock_insertion.tcl`` does. It printed the early and late arrival of the rising edge at
each flop's clock pin (``report_arrival -scene ss|ff``) and the midway value between them::

   make report-ports    (scripts/port_latency.tcl, then scripts/port_slack.tcl in each mode)

   PORT clk_core edge ss: 293 registers, early 477.4 to 485.6, late 544.2 to 556.2, midway 510.9 to 520.5, mean midway 515.9 ps
   PORT clk_core edge ff: 293 registers, early 279.1 to 286.6, late 317.5 to 326.6, midway 298.3 to 306.6, mean midway 302.6 ps
   PORT clk_core label ss: 1045 registers, early 468.8 to 483.6, late 533.5 to 553.1, midway 501.1 to 518.3, mean midway 509.6 ps
   PORT clk_core label ff: 1045 registers, early 268.6 to 282.4, late 304.7 to 322.3, midway 286.7 to 302.3, mean midway 293.2 ps
   PORT clk_fab fabric ss: 145 registers, early 485.8 to 488.9, late 549.6 to 553.7, midway 517.7 to 521.3, mean midway 519.6 ps
   PORT clk_fab fabric ff: 145 registers, early 280.2 to 283.3, late 315.8 to 320.3, midway 298.0 to 301.8, mean midway 300.0 ps

The SS figures agree with ``make check-insertion`` on the same files (``clk_core`` port registers
midway 501.1 to 520.5 ps, ``clk_fab`` 517.7 to 521.3 ps). No port register was left untimed.

Slack at the ports
------------------

A second session read the func and then the shift constraints and reported the worst path from
the inputs and to the outputs of each interface, at each corner, for setup and hold
(``report_checks -scene ss|ff -path_delay max|min -from|-to PORTS -group_path_count 1``)::

   SLACK func edge ss setup in: 217.9 ps (edge_valid to u_edge_stage.u_input_gate.u_icg)
   SLACK func label ss setup in: 126.5 ps (label_ready to u_label_out.room$_DFF_P_)
   SLACK func fabric ff hold in: 18.1 ps (fab_in_data[48] to u_fabric_port.in_data[48]$_DFF_P_)
   SLACK func fabric ff hold out: 48.5 ps (u_fabric_port.fab_out_data[24]$_DFFE_PP_ to fab_out_data[24])
   SLACK shift fabric ff hold in: 13.4 ps (fab_in_data[48] to u_fabric_port.in_data[48]$_DFF_P_)
   SLACK shift scan ss setup out: 4971.8 ps (g_lane[3].u_lane/ctl_retired[13]$_SDFF_PP0_ to scan_out[1])

=========  ==========  ============  ============  ============  ============
Mode       Interface   setup SS in   setup SS out  hold FF in    hold FF out
=========  ==========  ============  ============  ============  ============
func       edge        217.9         313.7         32.9          107.7
func       label       126.5         145.9         37.0          51.4
func       fabric      126.7         223.8         18.1          48.5
func       scan        338.6         no path       34.6          no path
shift      edge        5202.6        5303.9        48.7          106.5
shift      label       5236.3        5261.1        38.3          90.3
shift      fabric      5309.7        5400.8        13.4          53.2
shift      scan        5350.4        4971.8        46.2          224.9
=========  ==========  ============  ============  ============  ============

Slack is in ps. At SS the output hold slack is 121.1 ps (label), 120.6 ps (fabric) and 225.5 ps
(``edge_ready``). In func mode the scan outputs have no path, because each is the AND of its chain
with ``scan_en``, which the mode holds at 0. The worst func setup, 126.5 ps, is the flat figure of
``top-13``. Sign-off reads 120.9 ps on the same path through the partition's views.

What the hand-off views show
----------------------------

The views of ``build/handoff`` were read with a short Python pass over the LEF and by searching
the Liberty text:

- ``ccu_top.lef`` is 341.28 x 170.64 um with 545 signal pins: 390 on the south edge and 136 on the
  north edge, all on M3, and 19 scan pins on the west edge on M4. Its obstructions cover M1 to M9
  over the whole outline. VDD and VSS are given only as the ends of their straps at the die edge
  (M9 ends on the south and north edges, M8 ends on the east and west edges, and short M1, M2, M5
  and M6 ends).
- ``ccu_lane.lef`` is 49.68 x 105.84 um with 275 signal pins, all on the south edge on M3, and ten
  VDD and ten VSS pins as full-height M5 straps 0.312 um wide. Its obstructions stop at M5.
- ``ccu_top_ss.lib`` is written from the func constraints, so neither ``scan_en`` nor
  ``scan_out`` has an arc, since the mode holds both at 0. The view writer warned that it leaves
  out path exceptions with ``-through`` or ``-to``, so the model may be too tight on the clock
  crossings.
- ``ccu_top.gds`` equals the final GDS of the top, holds the partitions' layout, and keeps the
  three SRAM masters as empty cells (``stream_gds: fakeram_256x64 kept as an empty box``).
- The netlist holds 11 delay buffers (BUFx4) at the ``clk_core`` port and 15 at the ``clk_fab``
  port, ahead of the trees.

``scripts/bump_sources.py --check`` on the final DEF of the same build reported that
``signoff/ccu_top.bumps.toml`` matches its M9 straps (32 pads and 288 points a rail).

Not measured: the latency of the neighbours at FF, shift-mode latency at the port registers
(sign-off reads the same means in both modes), and timing with characterized SRAM views, which
do not exist.

With the hand-off SDC
---------------------

``make report-ports`` reads the project's constraints, as the figures above do. The hand-off SDC
counts the budgets from a register that OpenSTA clocks in each mode, and gives flat functional setup
of +115.2 ps at SS where the project's SDC read flat gives +126.5 ps (``runs/handoff.rst``). The slack
per interface was not read again with the hand-off SDC.

A first reading with the placer's shift SDC found no path from any port, which led to the hand-off
SDC being written by OpenSTA instead (``runs/handoff.rst``).

Release 1.3, first build
------------------------

``make report-ports`` was run again on the layouts of ``lane-24`` and ``top-41``, which the release
build reproduces, with the same scripts and constraints. Every figure is an estimate, as above::

   PORT clk_core edge ss: 293 registers, early 483.5 to 495.8, late 548.9 to 565.0, midway 516.2 to 530.4, mean midway 522.0 ps
   PORT clk_core edge ff: 293 registers, early 276.2 to 286.7, late 312.4 to 326.0, midway 294.3 to 306.4, mean midway 299.7 ps
   PORT clk_core label ss: 1045 registers, early 480.6 to 492.4, late 550.5 to 568.2, midway 515.6 to 530.3, mean midway 519.8 ps
   PORT clk_core label ff: 1045 registers, early 273.5 to 282.4, late 311.8 to 323.8, midway 292.7 to 302.7, mean midway 297.0 ps
   PORT clk_fab fabric ss: 145 registers, early 474.5 to 477.6, late 535.5 to 539.7, midway 505.1 to 508.6, mean midway 506.8 ps
   PORT clk_fab fabric ff: 145 registers, early 270.1 to 272.9, late 304.3 to 307.4, midway 287.2 to 290.1, mean midway 288.8 ps
   SLACK func label ff hold in: 0.6 ps (label_ready to u_label_out.reserved[0]$_DFF_P_)
   SLACK shift label ff hold in: 1.4 ps (label_ready to u_label_out.reserved[0]$_DFF_P_)

=========  ==========  ============  ============  ============  ============
Mode       Interface   setup SS in   setup SS out  hold FF in    hold FF out
=========  ==========  ============  ============  ============  ============
func       edge        257.7         348.4         5.5           104.0
func       label       187.3         174.5         0.6           65.2
func       fabric      158.7         275.9         18.6          44.3
func       scan        452.0         no path       11.0          no path
shift      edge        5245.3        5335.7        13.4          103.2
shift      label       5299.9        5286.9        1.4           103.3
shift      fabric      5341.3        5453.3        10.7          52.2
shift      scan        5441.4        5117.3        16.1          212.7
=========  ==========  ============  ============  ============  ============

Input hold now sits near the flow's margin, because hold repair no longer pads endpoints that meet
it. Read flat with the project's constraints, ``label_ready`` keeps 0.6 ps at FF, where sign-off of
the top alone reads 5.4 ps on the same path: flat, the budget counts from the register nearest the
mean over every sink, partitions included, which the clock reaches later. The clock ports carry 10
(``clk_core``) and 13 (``clk_fab``) delay buffers ahead of the trees. ``ccu_top.lef`` is
336.96 x 168.48 um with the same 545 signal pins on the same edges and layers, and ``ccu_lane.lef``
48.384 x 105.84 um with the same 275 signal pins on its south edge.

Release 1.3
-----------

``make report-ports`` was run on the layouts of ``lane-26`` and ``top-46``, which the release build
of commit 512bcde reproduces, with the same scripts and constraints. At the top, synthesis now adds
140 clock gates and maps the registers to RVT, and the ECO stage holds the stream inputs 6 ps beyond
its margin for this flat reading. Every figure is an estimate, as above::

   PORT clk_core edge ss: 261 registers, early 482.9 to 489.9, late 549.1 to 557.2, midway 516.0 to 523.4, mean midway 520.5 ps
   PORT clk_core edge ff: 261 registers, early 279.0 to 285.9, late 316.1 to 324.2, midway 297.6 to 305.1, mean midway 302.6 ps
   PORT clk_core label ss: 1045 registers, early 481.0 to 495.9, late 550.8 to 567.6, midway 515.9 to 531.7, mean midway 520.2 ps
   PORT clk_core label ff: 1045 registers, early 277.3 to 287.5, late 316.1 to 327.9, midway 296.7 to 307.7, mean midway 299.6 ps
   PORT clk_fab fabric ss: 137 registers, early 490.1 to 494.7, late 554.0 to 561.7, midway 522.1 to 528.1, mean midway 526.1 ps
   PORT clk_fab fabric ff: 137 registers, early 280.6 to 284.5, late 316.2 to 321.9, midway 298.4 to 303.2, mean midway 301.1 ps
   SLACK func label ff hold in: 7.9 ps (label_ready to u_label_out.fill[0]$_DFF_P_)
   SLACK shift label ff hold in: 7.3 ps (label_ready to u_label_out.fill[0]$_DFF_P_)

=========  ==========  ============  ============  ============  ============
Mode       Interface   setup SS in   setup SS out  hold FF in    hold FF out
=========  ==========  ============  ============  ============  ============
func       edge        318.0         354.8         8.6           95.0
func       label       136.3         192.4         7.9           68.1
func       fabric      186.2         291.4         14.4          46.2
func       scan        420.1         no path       12.5          no path
shift      edge        5307.4        5340.4        15.5          95.5
shift      label       5250.6        5303.0        7.3           88.7
shift      fabric      5367.1        5470.5        8.1           62.4
shift      scan        5433.2        5090.2        22.8          209.9
=========  ==========  ============  ============  ============  ============

On ``top-44``, before the ECO stage's port scene, ``label_ready`` read -0.5 ps (func) and -1.1 ps
(shift) at FF here, where sign-off of the top alone read +5.6 ps. The ``clk_fab`` port registers
stand 17 to 20 ps later than in the first build, because the fabric output word is now behind added
clock gates, and nearer the 525 ps insertion target. The clock ports carry 10 (``clk_core``) and 15
(``clk_fab``) delay buffers ahead of the trees. ``ccu_top.lef`` keeps its outline and its 545 signal
pins on the same edges and layers, at positions moved along the edges against the first build.
