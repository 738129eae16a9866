Power and area recovery at both levels
======================================

Release 1.2 placed 37,142 cells at the top and 11,074 in the partition, from 20,010 and 8,865
synthesized. Most of the growth served no function: 9,664 hold buffers and 6,229 repair buffers at the
top, 1,495 hold buffers in the partition. This record gives the causes as the reports showed them,
the fix for each, and the runs that decided it. Figures of the ``top-`` and ``lane-`` runs 27 and on
are the flow's own reports and counts (``make report-cell-classes`` on the final DEF), except where a
row names sign-off.

What each stage added and removed
---------------------------------

Release 1.2 (``top-26``, ``lane-17``), placed cells by stage, from the DEF of each stage:

==============  ========  =======  =======  =======  ======  ======  ======  ======
Stage           top       repair   hold     ties     lane    repair  hold    ties
==============  ========  =======  =======  =======  ======  ======  ======  ======
placement       31,903    3,664    0        7,707    11,263  448     0       1,721
scan stitch     24,659    3,749    0        296      9,558   448     0       0
clock tree      28,950    2,551    5,150    296      10,674  438     1,095   0
global route    35,538    6,229    8,060    296      10,851  438     1,272   0
detailed route  37,142    6,229    9,664    296      11,074  438     1,495   0
==============  ========  =======  =======  =======  ======  ======  ======  ======

Four steps undid or repeated another:

- The flop swap after the floorplan tied every scan input to one net, which placement's repair split
  into 7,707 tie cells at the top (1,721 in the partition), and the stitch removed them again. The
  scan inputs now stay open until the stitch, and the floorplan check of constraints passes an open
  scan input as not yet an endpoint.
- Timing-driven placement under ideal clocks added 3,343 buffers at the top, and the clock tree stage's
  setup repair removed 1,279 of them. The partition kept 454 such buffers and lost 198. The
  partition, whose paths keep over 100 ps at SS, is now placed without timing weights. At the top,
  which has port paths to place, the timing weights stay (see below).
- Hold was repaired at the clock tree stage on placement estimates, again on global routes and again
  on extracted wires. Each repair padded every endpoint under its 10 ps margin, and each later
  estimate moved hundreds of endpoints back under it: 5,150, then 2,910, then 1,604 buffers at the
  top, the last for 79 endpoints that missed. Hold is now repaired once on global routes and then
  only where the extraction misses.
- Global route's repair added 3,632 buffers and upsized 2,219 cells at the top (see below), which the
  setup slack of release 1.2 partly rested on.

The stages of the flow as it landed read as follows (``lane-24``, ``top-41``, the layouts of the
release):

==============  ========  =======  =======  =======  ======  ======  ======  ======
Stage           top       repair   hold     ties     lane    repair  hold    ties
==============  ========  =======  =======  =======  ======  ======  ======  ======
placement       23,306    2,563    0        330      9,291   179     0       3
scan stitch     23,425    2,634    0        296      9,306   181     0       0
clock tree      23,416    2,275    11       296      9,449   245     19      0
global route    25,750    2,376    2,243    296      9,956   283     488     0
detailed route  25,764    2,376    2,257    296      9,981   283     513     0
ECO             25,780    2,378    2,271    296      9,984   283     516     0
==============  ========  =======  =======  =======  ======  ======  ======  ======

With the top's added clock gates and RVT registers (``top-44``, see below) the top's stages read
22,537, 22,698, 22,457, 24,598, 24,604 and 24,614 placed cells, with 2,624, 2,737, 2,157, 2,169,
2,169 and 2,171 repair buffers and 0, 0, 13, 2,142, 2,148 and 2,156 hold buffers.

The clock tree stage now only removes what placement added for timing under ideal clocks at the top
(359 buffers and inverters in ``top-41``) and adds the trees. Hold cells come once, on global routes, and the
extracted wires add 14 at the top and 25 in the partition, the ECO stage 14 and 3 more for hold with
the couplings taken out.

Repair at global route
----------------------

Global route's ``repair_design`` on release 1.2's clock tree database (``top-27`` probe) reported::

   [INFO RSZ-9972] Found 3463 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 2219 instances.
   [INFO RSZ-0038] Inserted 3632 buffers in 3357 nets.

Before the repair, ``report_check_types -max_slew -max_capacitance -violators`` listed no pin over a
limit. The 3,463 nets were the placer's own crosstalk cures, which sharpen every net into or over a
hardened block or an SRAM, and 3,588 of the 3,632 new cells were ``load_slew`` buffers in the south
band. With the cures turned off (``tools/hooks/repair_settings.tcl``) the same repair on the same
database changed nothing. The band's logic and the wires to the partition pins were not the cause, so
the floorplan stays as it is. No limit and no sign-off check asks for the cures, and crosstalk is not
analysed (see the specification's repair margins).

The upsized cells had given the top 120 ps of setup at SS. Without them the first run (``top-27``)
closed at 73 ps, on the ``fab_out_ready`` input paths, where a hold buffer sits on the stem. The top's
setup margin is now 115 ps and the partition's 125 ps, which keeps both within 10 ps of release 1.2.

Hold
----

Before any hold repair at the top (release 1.2's clock tree, ``top-27`` probe), hold at FF missed at
1,026 scan inputs, 331 data inputs and 149 SRAM pins, and at SS at 323 data inputs, by up to 77 ps.
The data inputs were the input ports: each port's minimum delay of 0 counts from the reference
register at the mean arrival, with the derates on both whole clock paths, so every input needs about
50 ps at FF and 75 ps at SS. That part is fixed by the port budgets. The rest had four causes.

Scan hops. The chains were stitched by location before the tree existed, so a hop often joined two
leaf branches and saw their skew and the derates on the uncommon clock path: 4,335 of the top's 5,462
hold chains ended at a scan input. The chains are now ordered after the tree (``flow/lib/scan_order.tcl``):
by leaf group, then by location, with the group nearest the chain's end last. Of the top's 7,368
hops, 6,685 stayed within a group in ``top-30`` and none of these needed a hold cell, and 487 of the
683 hops between groups did. A walk that counts a later group as further away cut the scan-input
chain ends to about 400 (``top-31``), and no hop missed by more than 25 ps, so no lockup latch was
placed. In the release layout 6,618 hops stay within a group and 750 cross, and 346 hold chains end
at a scan input.

Padding. Hold repair pads every endpoint that already meets its margin unless told not to. One input
port (``edge_data[229]``) had seven buffers and 58 ps of hold at FF where it needed about 50 ps in
all. Repairing only the endpoints that miss (``top-31``) took the top from 4,267 to 2,271 hold
buffers on the same database.

Margins. The flow repaired hold to 10 ps at the top and 15 ps in the partition at every stage. The
margins now follow the spread of each stage's estimate against extraction, measured on release 1.2's
layouts by the probe that ``make report-estimate-spread`` now runs (``spread-1``: estimate and
extraction of the same routed database, endpoints under 30 ps at FF):

==================  =====================  ==================  ==================  ==================
Estimate            level                  median              p99                 p99, release 1.3
==================  =====================  ==================  ==================  ==================
placement           ``ccu_lane``           +0.24 ps            +5.85 ps            +8.36 ps
placement           ``ccu_top``            +0.36 ps            +3.61 ps            +5.73 ps
global route        ``ccu_lane``           +0.49 ps            +4.21 ps            +4.90 ps
global route        ``ccu_top``            +0.37 ps            +6.74 ps            +5.72 ps
==================  =====================  ==================  ==================  ==================

The flow's extraction uses sign-off's extractor and rules, and on release 1.2 read the worst hold at
FF within 0.1 ps (top) and 0.6 ps (partition) of sign-off. Flat timing read endpoints under 20 ps
at most 2.8 ps (top) and 1.8 ps (partition) worse than each level alone (``flat-spread-1``). The
margins are 7 ps (top) and 5 ps (partition) on global routes and 5 ps after routing at the top. SS
keeps a floor of 25 ps at the top, which a scene of its own holds.

The partition needed more. With 6 ps after routing and a floor of 31 ps its sign-off read 4.1 ps at
FF and 26.2 ps at SS (``lane-23-record``), on
input ports: sign-off picks the reference register of the port budgets in a session of each corner,
while the flow picks one register for both corners together, and its inputs read up to 2.5 ps (FF)
and 7 ps (SS) worse at sign-off. The partition's routed margin is now 8 ps and its floor 38 ps. On
the release 1.3 layouts the flow read hold 8.7 / 38.0 ps (FF / SS) in the partition and 5.3 /
25.1 ps at the top, and sign-off 7.4 / 36.4 ps and 5.4 / 25.2 ps.

Crosstalk. With the couplings taken out, hold at FF on the first layouts with these margins read
-2.4 ps at the top and -6.3 ps in the partition (``quiet-1``; release 1.2: +10.1 and +13.0 ps). The
ECO stage now repairs that reading to 0 or more: 16 cells at the top and 3 in the partition on the
release layouts.

Long wires. The first recorded run of the top (``top-40-record``, stopped) failed
sign-off's electrical check on 9 pins::

   fail slew/func/SS: 9 pins over; worst rebuffer876/A 0.3588 ns (at most 0.32), rebuffer616/A 0.3583 ns (at most 0.32)

The net runs 130 um from the south band over the partitions to the north band, with 38 fF of wire
and 5.3 kOhm in both the flow's and sign-off's parasitics. The layout tool's timer read 0.12 ns at
that pin. Both levels now buffer every wire longer than 100 um, which added 279 buffers at the top's
placement and passed the electrical check at both levels.

Power
-----

Power is sign-off's figure on the same workload runs as release 1.2, the top's own power being its
figure less four partitions. The top's own 30.74 mW holds 18.09 mW of SRAM Liberty power, 17.8 mW of
it on the clock pins of the four staging buffers, whose write and read clocks run ungated, and
6.0 mW of stated macro power. Neither moves with the layout, so the 5% target asks 1.54 mW of the
6.66 mW that the top's standard cells draw, 23%.

Sign-off's power by cell class (``make report-power-classes``), in mW at TT on the workload runs,
release 1.2 (``lane-17``, ``top-26``) against the layouts of release 1.3 (``lane-24``, ``top-41``):

==========================  ============  ============  ============  ============
Class                       lane 1.2      lane 1.3      top 1.2       top 1.3
==========================  ============  ============  ============  ============
logic                       0.459         0.465         0.229         0.273
registers                   1.030         1.044         3.017         3.080
clock gates                 0.059         0.050         0.138         0.125
clock tree, delay chain     0.565         0.560         2.133         1.826
port buffers                0.043         0.038         0.069         0.060
repair buffers              0.107         0.095         0.677         0.362
hold buffers                0.064         0.032         0.369         0.223
lockup latches              0             0             0.023         0.024
SRAMs (Liberty)             9.132         9.132         18.087        18.093
internal / switching        10.13 / 0.81  10.10 / 0.79  21.95 / 2.10  21.45 / 1.94
leakage                     0.524         0.525         0.693         0.681
level's figure              16.26         16.22         95.78         94.93
own power                   16.26         16.22         30.74         30.07
==========================  ============  ============  ============  ============

The partition's figure includes the power that sign-off states for its four banks beyond Liberty.
The top's own power is its figure less four partitions at their own figure, and it includes the
6.0 mW that the limits state for the staging buffers and the histogram table. The registers draw a
little more than before, through the scan wires on their outputs, which the ordered chains make
longer (about 2,000 um a chain at the top against 1,500).

Three attempts at the top's own power were made, each on a cause that the class table shows, and
each was kept: the hold and repair buffers and the crosstalk cures' upsizing (30.565 mW,
``top-36``), placement that draws registers together and keeps other wires off their clock strips
(30.446 mW, ``top-37``), and trees without BUFx16f below the root with a BUFx8 at each SRAM clock
pin (30.284 mW, ``top-38``). Together, with the 100 um wire limit, they gave 30.07 mW in the first
build of release 1.3 (``top-41``, ``top-42``), 2.2% under release 1.2 against the 5% target.

Clock gates and RVT registers
-----------------------------

The registers were the largest class left, 3.08 mW, and nearly all of it is their clock pins. In
``top-42`` the 927 register bits of the top that hold their value under an enable, with no RTL gate on
their clock, drew 0.95 mW, about 1.0 uW each, while the registers behind the RTL's gates drew 0.05
to 0.3 uW each. The RTL is frozen, so synthesis now turns those enables into 140 clock gates of the
kit (``top-43``: 29.34 mW), and maps the top's registers to RVT, whose clock pin takes about 6% less
energy an edge (``top-44``: 29.08 mW). Sign-off's power by class, in mW at TT on the workload runs:

==========================  ============  ============  ============
Class                       ``top-42``    ``top-43``    ``top-44``
==========================  ============  ============  ============
logic                       0.273         0.275         0.272
registers                   3.080         2.212         2.089
clock gates                 0.125         0.220         0.213
clock tree, delay chain     1.826         1.870         1.767
repair buffers              0.362         0.333         0.337
hold buffers                0.223         0.268         0.234
other standard cells        0.084         0.078         0.079
SRAMs (Liberty)             18.093        18.084        18.087
stated macro power          6.0           6.0           6.0
own power                   30.07         29.34         29.08
==========================  ============  ============  ============

The gates alone moved the tree: in ``top-43`` the edge stage's input registers, behind the RTL's
input gate, came 10 ps later against the port budgets' reference register, and each of the 257
``edge_*`` inputs took seven hold buffers in place of five (3,123 hold buffers in all). The RVT
registers of ``top-44`` launch about 20 ps later at SS and a few ps later at FF, which the hold of
register paths gains, and the count fell to 2,156. Setup at SS fell from 154 to 125 ps in the flow,
as the slower clock-to-output takes its share, and sign-off reads 125.7 ps, above release 1.2's
121 ps. The latest ``clk_core`` sink at SS moved from 573.2 to 585.8 ps, 9.2 ps under the limit.
With 29.08 mW the target is met, and ``recovery:top_own_power`` is no longer listed.

Flat, with the project's constraints (``make report-ports``), ``label_ready`` read -0.5 ps of hold at
FF in func and -1.1 ps in shift on ``top-44``, where the top alone read +5.6 ps. Flat, the port
budgets count from the mean arrival over the partitions' registers too, which the clock reaches
earlier. The RVT register at the end of that path also takes 7.9 ps of hold time. The top's ECO stage
now times the ``edge_*`` and ``label_ready`` inputs at FF a second time with 6 ps taken off their
minimum delay and repairs that reading to its 5 ps margin (``top-46``): 2 more hold buffers, and
``label_ready`` reads +7.9 ps (func) and +7.3 ps (shift) flat, every input port 7.3 ps or more.

Trials that were not kept
-------------------------

- Hold repair at the clock tree stage with its own margin (``top-29``, ``lane-18``): 3,479 hold
  buffers at the top against 3,511 without it (``top-30``), but 850 more logic cells from the sizing
  that came with it, and every later stage repaired the same endpoints again.
- A walk of the groups that counts a later group 2 um further for each ps (``top-31``): 401 scan-input
  chain ends against 496, but 4,267 hold buffers against 3,511, because the input ports took more.
  Once hold repair padded only the endpoints that miss, the same walk gave 2,271 hold buffers and 321
  scan-input chain ends against 2,675 and 371 with the nearest-first walk (``top-33`` against
  ``top-33-nearest``), so the cost was kept.
- Hold repair restricted to ``BUFx2`` (``top-32`` probe): 5,088 buffers, because the larger RVT
  buffers give more delay each.
- The top placed without timing weights (``top-35``): 25,952 cells, but 1,616 hold buffers on the
  input ports against 1,264 and 123.7 ps of setup at SS, so the top keeps them.
- Timing-driven placement with its buffers taken out before the port buffers (``top-39``): 25,848
  cells, 65 fewer, for a step that undoes another.
- Larger sink clusters in the partition's tree (``-sink_clustering_max_diameter`` 50 and 60 um) gave
  91 and 104 clock buffers against 65, and were dropped.
