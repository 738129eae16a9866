Chard-CCU integration
=====================

Chard-CCU is delivered as the hard block ``ccu_top``, which contains four placed copies of the
hardened partition ``ccu_lane``. The chip sees ``ccu_top`` alone. It connects the block's pins at
its edges, feeds its supply through bumps on its M9 straps, clocks it with ``clk_core`` (800 MHz)
and ``clk_fab`` (1.0 GHz), and times it with the views and constraints listed under Hand-off files.
Ports, packets and the reset behaviour at the pins are given in the interface document (Chard-CCU
interface). This manual gives what the chip needs beyond them.

Figures name the run that made them. The release runs are ``lane-41`` (partition) and ``top-89``
(top) of ``runs/runs.csv``, made by ``make signoff`` from a clean checkout, which also runs the
project's own checks named with each figure. Port latency and slack come from ``make report-ports``
on the same layouts. The partition's layout and views are those of ``lane-34`` byte for byte, and
the top's outline, pins, bumps and straps are those of ``top-77``. Timing, power and static drop
are estimates (Known limits).

Changes in release 1.7
----------------------

Release 1.7 mends the order of DONE packets (Chard-CCU interface, Fabric packets). For the host
software:

- A job whose last label beat is taken while the previous job's DONE still waits behind replies or
  a stalled ``fab_out_ready`` stays in phase 7, with its counters held, until that DONE has entered
  the output FIFO. A START in that time is rejected and counted in ``REJECTED``.
- Each job's DONE leaves in job order with its own values, however long the output stalls. Release
  1.6 lost one of two such DONEs, and could send the other with the second job's values.
- Where no DONE waits, every packet, phase and counter is as in release 1.6, and the workload takes
  the same number of cycles.

For the chip:

- The outline, the bumps, the straps and every pin are unchanged to the nanometre. The partition's
  layout and views are unchanged byte for byte.
- The top's cells, clock trees and routes are new, and with them the delay chains at the clock
  pins, the port register latency (Clocks), the port slack (Port budgets), the scan chain lengths
  (Scan and test mode) and the power (Supplies and bumps).

Changes in release 1.6
----------------------

Release 1.6 mends three faults of the fabric port's status packets (Chard-CCU interface, Fabric
packets). For the host software:

- A STATUS reply counts a START refused right before its request in ``REJECTED``, so a host can
  check a START with a STATUS_REQ sent right behind it.
- A STATUS that shows a job ended never arrives ahead of that job's DONE.
- A DONE carries phase 0 and its own job's values however long it waits, so a host may send the next
  START before it has taken the last DONE.
- A DONE that leaves at once carries the same values as before, and the workload takes as many
  cycles as before.

For the chip:

- The outline, the bumps, the straps and every pin's name, edge, layer and position are unchanged
  to the nanometre, so the chip need not re-route to the block. The LEF differs only in its
  obstructions. The partition's layout and views are unchanged byte for byte.
- The top's cells, clock trees and routes are new, and with them the delay chains at the clock pins,
  the port register latency (Clocks), the port slack (Port budgets), the scan chain lengths (Scan and
  test mode) and the power (Supplies and bumps).
- The Liberty views of the top carry the arcs of scan shift, so in func mode the chip must hold each
  instance's ``scan_out`` pins at 0 or false-path them (Timing views).
- The hand-off SDCs of the top derate the partitions' banks by 10% and must be read flat (Flat
  timing).

Changes in release 1.5
----------------------

Release 1.5 lets the host choose the number of histogram samples of each job, in ``HIST_SAMPLES``
of START beat 3 (Chard-CCU interface, Fabric packets). A host that sends 0 sees every job as in
release 1.4. Fewer samples shorten the Histogram phase (Chard-CCU specification, Known limits of
performance), at the cost of a less certain dominant root and more edges left to the Filter pass.

Changes in release 1.4
----------------------

Release 1.4 gave ``ccu_top`` a smaller outline (Outline and orientation) and a new bump pattern
(Supplies and bumps). The pins kept their names, edges and layers, and the fabric pins and
``clk_fab`` moved to the part of the north edge over the east region.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um)
     - Origin and orientation
     - From
   * - ``ccu_top``
     - 293.76 x 146.88
     - origin at the south-west corner, R0 as delivered
     - ``top-89``
   * - ``ccu_lane``
     - 48.384 x 105.84
     - four instances in ``ccu_top``, each R0
     - layout of ``lane-34``, placed in ``top-89``

The block was built and signed off in R0 only, and no other orientation was checked. Its signal
pins lie on M3 on the south and north edges and on M4 on the west edge. Edges in this manual are
those of R0.

.. figure:: images/ccu_top.png
   :width: 600
   :alt: final layout of ccu_top, cells and macros only

   Final layout of ``top-89``, north up. The four partitions stand in a row against the north edge,
   the top's logic and the staging RAMs lie in the south band, the histogram table in the region
   west of the row, and the ``clk_fab`` logic at the foot of the region east of it.

The partitions stand 10.044 um apart, and their lower edges lie at y = 41.04 um. The channels
between them hold no cell, and neither do the rows above the histogram table in the 37.80 um west
region. The 32.29 um east region holds top logic. The top routes over the partitions on M6 and M7 only.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
     - Pins
   * - ``g_lane[0].u_lane``
     - 37.800, 41.040
     - R0
     - south edge, M3
   * - ``g_lane[1].u_lane``
     - 96.228, 41.040
     - R0
     - south edge, M3
   * - ``g_lane[2].u_lane``
     - 154.656, 41.040
     - R0
     - south edge, M3
   * - ``g_lane[3].u_lane``
     - 213.084, 41.040
     - R0
     - south edge, M3

The staging RAMs (``fakeregfile_64x64``) stand on the south edge between x = 24.1 and 109.8 um,
and the histogram table (``fakeram_256x64``) on the west edge at y = 41.04 um.

Pins
----

``ccu_top`` has 545 signal pins. Each pin on the south and north edges is an M3 shape 0.018 um wide
and 0.037 um deep. Each scan pin on the west edge is an M4 shape 0.084 um deep and 0.024 um high.
Positions are the pin centres along the edge, from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - south
     - M3
     - ``edge_data[255:0]``, ``edge_valid``, ``edge_ready``
     - x = 15.27 to 133.86
   * - south
     - M3
     - ``clk_core``, ``rst_core_n``
     - x = 148.761 and 148.833
   * - south
     - M3
     - ``label_ready``, ``label_valid``, ``label_data[127:0]``
     - x = 154.88 to 204.71
   * - north
     - M3
     - ``clk_fab``, ``rst_fab_n``
     - x = 274.329 and 278.505
   * - north
     - M3
     - ``fab_in_*``, ``fab_out_*`` (134 pins)
     - x = 263.53 to 293.12
   * - west
     - M4
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - y = 29.10 to 38.99

The south edge holds 390 pins and the north edge 136. The east edge has none. The LEF gives the
exact shape of every pin. Every stream and fabric port meets a buffer inside the block. Each port
was signed off with a BUFx4_ASAP7_75t_L driver and a 10 fF load.

Routing layers and keep-outs
----------------------------

``ccu_top`` routes signals on M2 to M7 and carries its supply mesh on M8 and M9, which hold no
signal. The partitions route on M2 to M5. The LEF of ``ccu_top`` obstructs M1 to M9 over the whole
outline, so the chip must route no wire across the block on any layer. Signals reach the pins from
outside the outline, on M3 at the south and north edges and on M4 at the west edge. The block's M8
and M9 straps reach its edges, so the chip's own M8 and M9 mesh must stay outside the outline.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, with no power domain or switch. The views are
characterized at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF), and drop is given against 0.70 V. Inside, the partitions' M5 straps
(0.312 um wide at 5.4 um) are their supply pins, which the top's M6 straps (0.576 um) cross. The
top adds M7 straps and the M8 and M9 straps, each 1.7 um wide at 5.4 um per rail, 1 um apart.

The LEF gives VDD and VSS only as the ends of their straps at the die edge. The chip feeds the
block through bumps on the M9 straps in the pattern below, which ``scripts/bump_sources.py`` writes
from the final DEF into ``signoff/ccu_top.bumps.toml``. ``make check-bumps`` compares the two, and
it matched on the final layout of ``top-89``. The bump positions must be
taken from that file, because the abstract does not show the straps under them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Pad centres, x (um)
     - Pad centres, y (um)
   * - VDD
     - 28
     - 4.7 to 263.9 in steps of 43.2
     - 8.64, 51.84, 95.04, 138.24
   * - VSS
     - 21
     - 23.6 to 282.8 in steps of 43.2
     - 30.24, 73.44, 116.64

Each pad is 16 um square and centred on an M9 strap of its own net. The two rails form a
checkerboard whose nearest pads are 28.7 um apart. The drop analysis feeds each pad at nine points
2 um apart along the strap's centre line, 252 points for VDD and 189 for VSS. The west column of
VDD pads, centred 4.7 um from the edge, overhangs the outline by 3.3 um, and its feed points lie on
the strap inside it.

The 3% static drop is shared between the levels as the specification gives (Chard-CCU
specification, Power grid). The analysis takes the bumps as ideal supplies, so the drop in the
package and the chip's bump network is not included.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``ccu_lane``
     - 1%
     - 0.15% (1.08 mV)
     - 0.15% (1.06 mV)
     - ``lane-41``
   * - ``ccu_top``
     - 2%
     - 1.33% (9.3 mV)
     - 1.53% (10.7 mV)
     - ``top-89``
   * - both levels
     - 3%
     - 1.48%
     - 1.68%
     - ``lane-41``, ``top-89``

The partition's drop is read with ideal supplies on its M5 pins of each rail. The top's is read
from the bumps with each partition drawing the 16.22 mW of ``lane-41``. The whole block draws
94.2 mW in the sustained workload at TT (``top-89``), 29.37 mW of it in the top's own cells and
SRAMs.

Clocks
------

``clk_core`` and ``clk_fab`` enter at the pins given under Pins. Their periods and uncertainties in
each mode are those of the specification (Chard-CCU specification, Clocks and modes), and the
hand-off SDCs carry them. The clocks are asynchronous to each other. Only the fabric FIFOs' Gray
pointers and the reset synchronizers cross between them, each bounded to 1.0 ns without clock
latency.

The memory streamer, on the edge and label streams, and the fabric neighbours balance their trees to
595 ps on the chip's clock spine. The block's clocks are built to mean insertion targets at SS
(Chard-CCU specification, Clock tree) that keep every port register ahead of that figure and the
latest sink under it. A chain of delay buffers at each clock pin, BUFx4 ending in a BUFx8 at the
root (11 on ``clk_core``, 15 on ``clk_fab`` in ``top-89``), makes up what the trees leave. The
insertion check also bounds the port registers from below at 495 ps at SS.

Latency at the port registers is given midway between the early and late arrival, as the port
budgets count it (``make report-ports`` on the final netlists of ``top-89``, estimates):

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS, midway (ps)
     - SS, late (ps)
     - FF, midway (ps)
     - FF, late (ps)
   * - ``clk_core``
     - edge stream, 261
     - 522.5 to 543.9
     - 557.1 to 579.0
     - 302.4 to 314.8
     - 321.4 to 334.7
   * - ``clk_core``
     - label stream, 1,045
     - 507.2 to 533.6
     - 543.4 to 570.7
     - 292.9 to 310.7
     - 312.4 to 331.3
   * - ``clk_fab``
     - fabric port, 137
     - 520.9 to 525.1
     - 554.3 to 557.4
     - 302.6 to 306.3
     - 321.7 to 324.8

At SS the port registers of ``clk_core`` stand 51.1 to 87.8 ps ahead of 595 ps, and those of
``clk_fab`` 69.9 to 74.1 ps. Over all sinks, partition registers and SRAM clock pins included, the
latest arrival is 580.1 ps at SS and 345.9 ps at FF for ``clk_core``, with a skew of 59.7 and
41.8 ps midway, and 558.5 and 326.0 ps for ``clk_fab``, with a skew of 4.2 and 4.2 ps (``make
check-insertion``, ``top-89``). Sign-off reads the mean arrival over each clock's registers as
521.4 ps (SS) and 308.8 ps (FF) for ``clk_core``, and 527.6 and 312.9 ps for ``clk_fab``
(``top-89``). The latency of the neighbours at FF is not known here, so the gap at FF was not
measured.

Port budgets
~~~~~~~~~~~~

Each budget is the external delay at the port, counted from the block's mean clock arrival at its
registers. It holds in both directions of a stream, its ready included. Every minimum delay is
0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``edge_*``
     - ``clk_core``
     - 500 ps
     - 4.0 ns
   * - ``label_*``
     - ``clk_core``
     - 625 ps
     - 4.0 ns
   * - ``fab_*``
     - ``clk_fab``
     - 450 ps
     - 4.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``clk_core``
     - 500 ps
     - 4.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fab``
     - 400 ps
     - 4.0 ns
   * - ``rst_core_n``, ``rst_fab_n``
     - none
     - at most 1.0 ns to the synchronizers, no hold check
     - as func

Slack left inside the block beyond each budget, flat across the levels, with the project's
constraints (``make report-ports`` on the final netlists of ``top-89``, estimates). Read with the
hand-off SDC, whose budgets count from another register, the flat figures are those of the project
overview (Chard-CCU, Targets and results).

.. list-table::
   :header-rows: 1

   * - Mode
     - Interface
     - Setup at SS, in / out (ps)
     - Hold at FF, in / out (ps)
   * - func
     - edge
     - 284.3 / 386.4
     - 7.6 / 85.0
   * - func
     - label
     - 152.8 / 240.3
     - 6.9 / 54.1
   * - func
     - fabric
     - 182.2 / 284.6
     - 10.9 / 53.1
   * - func
     - scan
     - 304.6 / no path (``scan_en`` at 0)
     - 12.6 / no path
   * - shift
     - edge, label, fabric
     - 5,269.4 or more
     - 6.2 (``label_ready``) or more
   * - shift
     - scan
     - none (open timer) / 5,077.9
     - none (open timer) / 211.8

In shift the scan inputs have no constrained path in this reading, because every chain starts at a
register behind a clock gate, which the open timer passes with its falling edge alone (Flat timing).
Sign-off times them, and so do the Liberty views (Timing views).

Read flat with the project's constraints, the budget counts from a register nearer the mean of every
sink, partitions included, which the clock reaches earlier, so input hold reads worse than at the
top alone, and the top's ECO stage holds the stream inputs by that much more (Chard-CCU
specification, Repair margins). The difference was not measured on ``top-89``. Every timed input
keeps 6.2 ps or more at FF.
Sign-off times the same paths, and the top's setup and hold pass there in both modes. Hold repair
pads no endpoint beyond its margin, so the chip has little more than that to spare below the
budget's minimum delay of 0.

Because the budgets count from the block's mean arrival, a neighbour whose clock reaches its
registers later than the block's must count the difference in its share. At SS a neighbour at
595 ps stands 73.6 ps after the mean of ``clk_core`` and 67.4 ps after that of ``clk_fab``. That
delays the neighbour's launch into the block, which the input setup slack covers (152.8 ps for
labels and 182.2 ps for the fabric port at the least), and its capture of the block's outputs,
which the output hold slack at SS covers (122.9 ps for labels, 111.1 ps for the fabric port and
200.4 ps for ``edge_ready``). At FF the output hold slack is 54.1 ps for labels, 53.1 ps for the
fabric port and 85.0 ps for ``edge_ready``, so a neighbour clock more than 53.1 ps behind the
block's mean at FF needs hold repair on the chip's side.

Resets
------

``rst_core_n`` and ``rst_fab_n`` may be asserted at any time, each independently of the other, and
their minimum length, effects and port closing are given in the interface document (Chard-CCU
interface, Resets). The four-state check holds both resets for 20 ns and finds no unknown control
output after them (``make check-reset-x``), and a 2 ns reset fails it (``make test-reset-x``). The
partitions' reset is a register driven by the core reset, so the partitions enter and leave reset
one ``clk_core`` cycle after the top's core logic.

Scan and test mode
------------------

Test mode is entered with ``scan_en`` at 1. It selects the scan path of every scanned register,
opens every clock gate through its test enable, and lets the scan outputs and the partitions' scan
inputs pass, which are held at 0 in func mode. Both clocks shift at 100 MHz (10 ns). The shift
check drives both clocks from one 100 MHz source with both resets asserted and ``scan_en`` at 1.
While ``scan_en`` is 1 the stream and fabric outputs follow the scanned port registers, so the
neighbours must ignore them.

Every register is scanned except the 44 synchronizer stages of the top, in the chains that the
specification gives (Chard-CCU specification, Scan and clock gating). Chains 0 to 7 pass through the
partitions from west to east, with a lockup latch (DLLx1_ASAP7_75t_L on ``clk_core``, open while the
clock is low) ahead of each partition, 32 in all. Within each chain the registers are ordered by the
leaf of the clock tree that clocks them, so the order follows each run's tree and is given only by
the chain lists that the clock tree stage writes (``4_cts.chains`` of each level).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top registers
     - Partition registers
     - Length
     - Inverts
   * - 0 to 3
     - ``clk_core``
     - 864
     - 4 x 215
     - 1,724
     - no
   * - 4 to 6
     - ``clk_core``
     - 865
     - 4 x 215
     - 1,725
     - yes
   * - 7
     - ``clk_core``
     - 865
     - 4 x 214
     - 1,721
     - yes
   * - 8
     - ``clk_fab``
     - 676
     -
     - 676
     - no

The lengths are those of the shift simulation on the final netlists of ``top-89`` (``make
check-scan-top``), which passed through all nine chains with no error. A full load takes 1,725 shift
cycles, 17.25 us at 100 MHz. No capture pattern was generated or simulated, and fault coverage was not
measured.

SRAM views
----------

``fakeram7_256x32`` (in each partition), ``fakeregfile_64x64`` and ``fakeram_256x64`` have
typical Liberty only. Timing reads that view at SS and FF with derates of 0.90 and 1.10, so the
Liberty views of both levels, the slack, the insertion and port latency figures and the port
slack in this manual are estimates. In a flat reading the top's hand-off SDCs apply those derates
to every SRAM, the partitions' banks included (Flat timing). The macros have no layout. They are
empty cells of those names in the GDS and black boxes in DRC and LVS, so the chip must merge their
layout and check them with it.

Hand-off files
--------------

``make handoff`` builds every file below into ``build/handoff/`` from the final layouts, rebuilding
any stage whose inputs have changed. Release 1.6 is built from commit 5886787 by ``make signoff``
from a clean checkout, in the runs ``lane-41`` and ``top-89``. The top's files come from its final
layout, ``build/ccu_top/final``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Built by
   * - ``ccu_top.gds``
     - final layout of the top with the four partitions merged from ``ccu_lane.gds`` and the SRAMs
       as empty cells
     - ``make final-top`` (``scripts/stream_gds.py`` on the final DEF)
   * - ``ccu_top.lef``
     - abstract: outline, pins, supply strap ends, obstructions on M1 to M9
     - ``make handoff`` (``flow/ccu_top/views.tcl`` at SS)
   * - ``ccu_top_ss.lib``, ``ccu_top_tt.lib``, ``ccu_top_ff.lib``
     - timing model of the top at each corner, from its routed netlist and parasitics and the
       partition's view of the same corner, func constraints with ``scan_en`` free, propagated
       clocks
     - ``make handoff`` (``flow/ccu_top/views.tcl``, one session a corner)
   * - ``ccu_top.v``, ``ccu_top.spef``
     - final netlist of the top, with ``ccu_lane`` as an instantiated block, and its parasitics
     - ``make final-top`` (``flow/ccu_top/final.tcl``)
   * - ``ccu_lane/ccu_lane.gds``
     - final layout of the partition with the banks as empty cells
     - ``make final-lane`` (``scripts/stream_gds.py``)
   * - ``ccu_lane/ccu_lane.lef``
     - abstract of the partition, obstructions on M1 to M5
     - ``make views-lane`` (``flow/ccu_lane/views.tcl`` at SS)
   * - ``ccu_lane/ccu_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the partition at each corner, written with ``scan_en`` free
     - ``make views-lane`` (``flow/ccu_lane/views.tcl``, one session a corner)
   * - ``ccu_lane/ccu_lane.v``, ``ccu_lane/ccu_lane.spef``
     - final netlist of the partition and its parasitics
     - ``make final-lane`` (``flow/ccu_lane/final.tcl``)
   * - ``ccu_top.func.sdc``, ``ccu_top.shift.sdc``, ``ccu_lane/ccu_lane.func.sdc``,
       ``ccu_lane/ccu_lane.shift.sdc``
     - stand-alone SDC of each level and mode, written by the final timing session with every clock,
       latency reference and port budget resolved, the top's with the partitions' bank derates for a
       flat reading, and read back alone by ``make check-handoff-sdc``
     - ``make handoff`` (``flow/ccu_*/sdc.tcl``)
   * - ``scripts/yield_cells.py``, ``scripts/check_cells.py``, ``README.rst``
     - the cell-list script and the netlist check, and the usage of both
     - ``make handoff``

The LEF, Liberty and SDC of both levels are also committed under ``views/``. ``make handoff-views``
renews them from ``build/handoff/``, and sign-off's ``rebuilt`` check compares the committed files
with the ones just built. ``make check-handoff-timing`` runs the flat timing script inside
``build/handoff/`` on its own files and fails unless every slack and every SRAM derate equals that of
the build tree. ``make check-scan-arcs`` fails unless every Liberty view of both levels has the scan
arcs given below.

``yield_cells.py --out DIR`` builds the yield-approved list from the kit's Liberty files
(``approved.txt``, ``dont_use.txt``, ``physical.txt``). ``check_cells.py --cells DIR --max-slvt 32
--macro NAME NETLIST`` fails on any off-list cell or an SLVT share over 32%. On the final netlist
of the top it finds no off-list cell and 5.4% SLVT (``top-89``).

Flat timing
~~~~~~~~~~~

For flat timing the chip reads ``ccu_top.v`` with ``ccu_lane.v`` linked in, each partition's SPEF at
its four instances, and the kit's Liberty of ``fakeram7_256x32``, ``fakeregfile_64x64`` and
``fakeram_256x64``, as ``scripts/flat_design.tcl`` does. The top's SDCs derate every SRAM by 10%, the
partitions' banks too, and name the banks' library cell, so they must be read flat. With the
partition's Liberty in place of its netlist their two bank lines match nothing. ``make
check-flat-timing`` measures the derate on the clock-to-output arc of every SRAM instance, 0.90
early and 1.10 late at SS and FF, and fails otherwise, and ``make test-flat-derate`` shows it
refusing the banks at the general 5%. In shift the histogram table's clock pin sees no rising edge
in the open timer (below), so its derate is measured in func alone. With the derate, a path launched
from a bank reads 10.90 ps worse than at the general 5% (``top-81``). No worst figure of the release
layout rests on it, since the reading of ``make test-flat-derate``, with the banks at the general 5%,
gives the same worst func figures.

In shift, OpenSTA passes only the falling edge through a clock gate whose test enable is held at 1.
Every ASAP7 clock gate has an unconditional CLK to GCLK arc and two conditional arcs for the falling
edge, and once the case value makes one condition true the timer disables the unconditional arc, its
rising edge included, although the cell's function passes both edges. ``make test-clock-gate-case``
shows it on one gate and one register. A read of the netlists with ``ccu_top.shift.sdc`` therefore
clocks every register but gives every flop behind a clock gate, the RTL's gates and those that
synthesis adds alike, and the histogram RAM's clock pin no rising edge. Those flops launch and
capture nothing in that read, among them those of ``fab_out_data``, and the partition's shift SDC
leaves 1,032 of its 1,723 register clock pins in the same state. A read of the func SDCs clocks every
register on both edges. Sign-off times these paths in both modes. The Liberty views are not affected.

Timing views
~~~~~~~~~~~~

The Liberty views of ``ccu_top`` are written from the func constraints with ``scan_en`` free, as
those of ``ccu_lane`` are. At every corner each ``scan_out`` pin has an arc from its clock and one
from ``scan_en``, and ``scan_en`` and every ``scan_in`` have setup and hold against their clocks, so
shift at the scan ports can be timed on the views. The model has no logic function, so it does not
hold ``scan_out`` at 0 while ``scan_en`` is 0. In func mode the chip must hold each instance's
``scan_out`` pins at 0 (``set_case_analysis 0`` on the instance pins) or false-path them. Otherwise
the clock-to-``scan_out`` arcs are timed at the func period. Read without either, the SS view of
``top-81``, written by the same view script, gives -235 ps against the 500 ps budget, and with the
case value set it has no such path. The view writer leaves the SDC's derates off the clock-to-output
arcs (Known limits), and it leaves out path exceptions with ``-through`` or ``-to``, so the model
may be too tight on the clock crossings.

Known limits
------------

- Finds do not halve paths, so a graph whose sampled forest holds long chains takes time quadratic
  in the chain length (Chard-CCU specification, Known limits of performance).
- The top's static drop is read with each partition's current entered along the row through its
  centre and leaving through the nearest M6 crossings, which is pessimistic (run record ccu_top:
  bump feed and upper straps). Current density is not checked by sign-off and was not checked.
- Power, static drop and every timing figure rest on stated macro powers and typical-only SRAM
  views and are estimates (SRAM views).
- The view writer leaves the SDC's derates off every clock-to-output arc of the top's Liberty views.
  Against flat timing the clock arcs to ``scan_out`` read 46 to 50 ps optimistic at SS and 25 to
  28 ps at FF (views of ``top-81``, written by the same view script), and the functional outputs
  32 to 44 ps at SS (views of ``eco-10``, whose functional arcs are written the same way). Both
  agree with flat timing without derates within 0.5 ps. The chip must apply its own derate to the
  model's clock-to-output arcs.
- The kit has no antenna rules, so antennas were not checked.
- The abstract of ``ccu_top`` shows the supply only at the strap ends, so the bumps must be placed
  from the bump pattern above.
- ``ccu_lane`` is signed off under the release bars with its own testbench at the partition ports
  (``lane-41``). ``ccu_top`` is not: in ``top-89`` every check passes except the mutant draw, 25 of
  30 against the bar of 85% (19 of 20 in the control draw). Sign-off proves none of the five
  survivors harmless, because its proofs stop at their CPU limit. ``make check-mutant-traces`` finds
  no port change from survivors 7, 18 and 29 in any of the 12 testbench runs. Survivor 11 changes
  the crossbar's arbitration order and with it job times, which ``CYCLES`` reports (the workload takes
  25,326 cycles instead of 25,441, with every label and other counter the same), and 25 changes only
  the timing of ``edge_ready``. The specification leaves both free. The spread analysis of 29 needs
  about its whole 30 s CPU limit, so a run that proves 29 reads 26 of 30 and fails instead on the
  entry of ``signoff/pending`` that expects the draw to fall short, as unused (run record Bench:
  mutant draws at both levels).
- Crosstalk is not analysed, and no bound is placed on what couplings add to setup (Chard-CCU
  specification, Repair margins).
- The latest ``clk_core`` sink at SS, ``u_filter.u_dispatch.destination[30]``, arrives 14.9 ps
  under the 595 ps limit (Clocks). Sign-off's skew figure over the top's own registers is 96.0 ps
  against the 100 ps of the requirement (``top-89``), where the insertion check reads 59.7 ps
  midway over every sink. The reason for the gap between the two readings was not traced.
- Hold at FF is +3.5 ps at sign-off and +4.5 ps flat (``top-89``), which leaves the chip little
  room below the port budgets' minimum delay of 0.
- A fabric reset drops the DONE packets already in the output FIFO, up to two, as the interface
  states for that reset. A host that resets the fabric side while jobs end can read only the last
  job's values, in an idle STATUS.
