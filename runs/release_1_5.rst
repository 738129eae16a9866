Release 1.5: lane-37 and eco-10
================================

``make signoff`` ran from a clean clone of commit 61ebe86 with an empty build folder, on 2026-12-25,
in 47 minutes. It rebuilt release 1.4 from the frozen RTL and flow (run ``top-80``), checked
that the top's final DEF is release 1.4's byte for byte, applied the patches of ``eco/`` to a copy of
the RTL and testbench, synthesized that copy with the release's script, ran the functional ECO and
its power recovery on the routed top to GDS, built the hand-off, ran ``signoff run --release`` on
``ccu_lane`` (run ``lane-37``) and on ``ccu_top_eco`` (run ``eco-10``), and ran the project's own
checks::

   ECO START PASS build/ccu_top/final/ccu_top.def is release 1.4's final DEF (e27a0581f000...53cd)

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top_eco (not signed off): 31 passed; failed: mutants; not applicable: antenna, faults

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top fails its listed mutant draw alone, as in release 1.4, and ``frozen``, ``equiv``, ``levels``,
``record``, ``rebuilt``, ``power`` and ``lock`` pass. ``make signoff`` ended with status 1 from that
verdict alone: every own check passed. Among them are the start check and its test, the scan shift
check through all chains with the 21 new registers, flat timing and insertion, the cell lists of all
21 netlists, floorplan, bumps, the hand-off SDC and timing, sign-off's equivalence on each ECO stage,
the swap check of the power recovery and its test, the port traces of the listed mutant survivors
and the test that refuses a caught mutant listed among them.

``runs/signoff.csv`` was then renewed by a sign-off run of its own with ``--record`` on the release
build (``eco-11``), which a release run refuses. It read the same figures and ended ``SIGNOFF OPEN``
on the listed mutant row alone.

Every layout is deterministic at the flow's six threads. The partition's final DEF is that of
``lane-34``, the start's is that of ``top-77``, and the ECO's final DEF is that of ``eco-9``, the run
that decided it (``runs/hist_samples_eco.rst``).

Two earlier release builds of 1.5 were not released. The first, commit d959e66 (runs ``lane-35`` and
``eco-5``, 2026-12-24), raised the top's own power by 0.006 mW over release 1.4, where the ECO was to
take its margin no lower. The second, commit 0c59130 (``eco-8``), added the power recovery stage and
took the power below release 1.4's, but its swaps lowered the port budgets, sign-off's output setup
at SS by 60.7 ps. Both are recorded in ``runs/hist_samples_eco.rst``.

The frozen layout
-----------------

Sign-off compared the final layout with the start's DEF and kept ports, pins, pin order, outline,
placement and the clock tree::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 10 changes
           note: clock_tree: frozen.except allows 21 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Named exceptions
   * - cells added
     - 191: 168 gates of the changed cones, 21 scan flops, 2 hold guards
     - the 21 new registers, which the clock trees gain as sinks
   * - cells removed
     - 10
     - the 10 gates that fed only the old next state of the changed registers
   * - cells resized
     - 271: 24 downsized by the repair round toward the fabric floor scene, and 247 swapped for a twin
       of higher threshold voltage by the power recovery (3 more swaps fell on added cells)
     - none needed
   * - cells moved
     - 0
     - none
   * - nets rerouted
     - 466 of 26,323 signal nets (1.8%)
     - none needed

Cells added and resized come to 462, against the ECO's limit of 500.

``make report-eco-nets`` counts the nets by the reason that each was touched. It finds 456 whose
wiring or pins changed, and the 10 nets of the removed gates make sign-off's 466. The swaps routed no
net anew; two nets that the router had moved aside now count with a resized cell:

::

   eco nets: 26323 signal nets in the final layout, 456 routed anew (1.7%), 10 removed
    191  new net of the patch
    143  input of the new logic
     43  moved aside by the router
     36  net of a resized cell
     16  input of removed logic or of a changed register
     15  scan chain stitched anew
     12  clock net with a new register
   cells: 191 added, 10 removed, 271 resized; 4028 fill cells laid anew

The swaps change the threshold-voltage layers under 250 cells, and the fill beside them follows.

The patch, the repair round and the power recovery are proved equal to the resynthesized RTL stage by
stage::

   7_1_patch: PASS  equiv        6 of 6 items passed, 21 s
   5_3_eco: PASS  equiv        6 of 6 items passed, 18 s
   7_2_power: PASS  equiv        6 of 6 items passed, 23 s
   (final, in eco-10) PASS  equiv        6 of 6 items passed

The power recovery
------------------

The stage ``7_2_power`` (Chard-CCU functional ECO of release 1.5, section The patch) swapped 250 of
889 candidates and refused 10 for slack:

::

   swapped 250 of 889 candidates (limit 250), 208 L to R, 42 SL to R; 10 refused for slack
   saving of the swapped cells at TT under the workload, estimated: 9.085 uW; 0 candidates not in the measured table
   power of the swapped cells at TT, default activity: 376.335 uW before, 355.668 uW after
   scene         setup before   setup after   hold before    hold after
   ss                  145.63        145.63         25.48         25.48
   ff                  313.88        313.88          6.10          6.10
   tt                  254.60        254.60         15.89         16.37
   shift_ss            741.68        741.68         25.48         25.48
   shift_ff            863.83        863.83          6.10          6.10
   shift_tt            820.74        820.74         15.89         16.37
   ss_floor            145.63        145.63          5.48          5.48
   ss_crossings        145.63        145.63         25.48         25.48
   ff_fabric           113.88        113.88          6.10          6.10
   ff_quiet            314.73        314.73          5.89          5.89
   pins over a slew, capacitance or fanout limit: 0 before, 0 after

Its own check of the DEFs before and after::

   build/eco/ccu_top/pnr/5_3_eco.def -> build/eco/ccu_top/pnr/7_2_power.def
     27218 cells, 26323 nets, 1236 cells on clock or port nets
     threshold-voltage swaps: 250, 208 L to R, 42 SL to R
     no other change
   VT SWAP PASS

Before and after
----------------

=========================================  ================  ================  ================
Figure                                     top 1.4           eco-5             top 1.5 (eco-10)
=========================================  ================  ================  ================
synthesized cells, registers               19,127, 7,421     19,228, 7,442     19,228, 7,442
placed cells                               24,933            25,114            25,114
cell area (um2)                            4,485.9           4,507.5           4,507.5
power at TT, workload (mW)                 93.881            93.887            93.876
own power (mW)                             29.017            29.023            29.012
setup at SS, func / shift (ps)             +144.4 / +744.7   +144.7 / +745.1   +144.7 / +745.1
setup at FF, func / shift (ps)             +313.3 / +865.3   +313.1 / +865.5   +313.2 / +865.5
hold at SS, both modes (ps)                +26.6             +25.7             +25.7
hold at FF, both modes (ps)                +4.8              +4.7              +4.7
flat func setup SS / FF (ps)               +144.0 / +319.3   +144.0 / +319.3   +144.0 / +319.3
flat func hold SS / FF (ps)                +26.5 / +3.7      +25.5 / +4.8      +25.5 / +4.8
flat shift setup SS / FF (ps)              +805.8 / +911.0   +804.3 / +910.3   +804.3 / +910.3
flat shift hold SS / FF (ps)               +36.4 / +6.9      +36.1 / +6.9      +36.3 / +6.9
latest clk_core sink, SS / FF (ps)         579.7 / 350.6     579.7 / 350.6     579.7 / 350.6
clk_core skew, SS / FF (ps)                57.6 / 45.4       57.6 / 45.4       57.6 / 45.4
sign-off latency / skew (ps)               528 / 87          528 / 86          528 / 86
IR drop, VDD / VSS                         1.33% / 1.53%     1.33% / 1.53%     1.33% / 1.53%
SLVT, final                                4.7%              4.7%              4.3%
scan chains, clk_core lengths              1,694 to 1,698    1,696 to 1,701    1,696 to 1,701
mutants, all / control                     25/30, 19/20      25/30, 19/20      25/30, 19/20
bench runs (``rtl_simulation_s``)          18.4 s            20.6 s            18.4 s
DRC, LVS, router's own count               clean, clean, 0   clean, clean, 0   clean, clean, 0
=========================================  ================  ================  ================

The partition is unchanged: its figures are those of ``lane-34`` (+175.2 ps setup, +7.4 ps hold at
FF, 16.22 mW, 27 of 30 and 19 of 20 mutants), and its bench's 10 runs took 4.7 s. The figures
are sign-off's ``report.json`` of each run, flat timing (``make check-flat-timing``) and insertion
(``make check-insertion``) on the release build. Own power is the top's figure less four times the
partition's 16.216 mW.

Port slack
----------

``make report-ports`` ran on the release build, read flat with the project's constraints (estimates,
as in ``runs/top_ports.rst``). Its latency lines::

   PORT clk_core edge ss: 261 registers, early 478.0 to 495.8, late 544.4 to 563.0, midway 511.9 to 529.4, mean midway 521.4 ps
   PORT clk_core label ss: 1045 registers, early 478.0 to 489.4, late 545.7 to 560.0, midway 511.9 to 523.8, mean midway 517.0 ps
   PORT clk_fab fabric ss: 137 registers, early 484.7 to 498.6, late 552.6 to 566.1, midway 518.7 to 532.4, mean midway 528.0 ps

and the slack at each interface, in ps, with release 1.4's in brackets where it differs by 0.5 ps
or more:

=========  ==========  ===============  ===============  ============  ============
Mode       Interface   setup SS in      setup SS out     hold FF in    hold FF out
=========  ==========  ===============  ===============  ============  ============
func       edge        300.2 (304.9)    309.3 (313.5)    18.8          89.2
func       label       184.3 (183.7)    228.9 (229.7)    11.2          57.2
func       fabric      144.0            309.2            14.9          44.3
func       scan        289.7            no path          22.0          no path
shift      edge        5286.0 (5293.8)  5298.5 (5299.6)  21.3 (22.6)   90.9 (89.6)
shift      label       5295.1 (5297.5)  5343.1 (5340.9)  9.5 (10.9)    78.3 (76.8)
shift      fabric      5319.8           5511.9           15.8          68.7
shift      scan        5398.9 (5401.6)  5082.3 (5079.3)  39.9 (41.2)   212.7 (211.5)
=========  ==========  ===============  ===============  ============  ============

The input hold of ``label_ready`` in shift fell from 10.9 to 9.5 ps, and the edge stream's setup at
SS by 4.7 ps, both in the patch (``eco-5``). The port cells and wires are unchanged, so these follow
the clock arrivals that the new registers move. The power recovery leaves every cell on a port's paths
as it was, and no budget moved by more than 0.3 ps from ``eco-5``.

Power
-----

The top's own power is 29.012 mW (93.8763 mW in all), against 29.017 mW (93.8813 mW) in release 1.4
and 29.023 mW (93.8868 mW) after the patch alone (``eco-5``). The margin to the 29.08 mW target is
0.068 mW, against 0.063 mW in release 1.4.

The patch added 5.5 uW. Sign-off's instance tables of ``top-77`` and ``eco-5`` place it:
``start_oversize``, the one new register on the free-running ``clk_core``, draws 0.98 uW, and the
other new cells 0.56 uW together; the cells of the clock trees draw 3.03 uW more, 0.29 uW of it at
the leaf that gained ``start_oversize`` and the rest from the coupling of the new and rerouted wires
to the clock nets that they pass, whose extracted capacitance rose by 39 fF in all; the cells whose
outputs gained loads of the new logic draw 0.87 uW more. The power recovery took 10.5 uW off
(``runs/hist_samples_eco.rst``, section Port budgets, for the split by kind).

The top's cells by class in the workload at TT (``make report-power-classes``, mW):

::

   class                                         internal switching   leakage  total mW
   logic                                            0.093     0.247     0.012     0.352
   registers                                        1.968     0.113     0.003     2.084
   lockup latches                                   0.022     0.000     0.000     0.022
   clock gates                                      0.140     0.049     0.001     0.190
   clock tree and root delay chain                  0.654     1.147     0.001     1.803
   port buffers                                     0.033     0.083     0.003     0.118
   scan enable tree and test gating                 0.000     0.000     0.000     0.000
   repair buffers (slew, load, length, setup)       0.015     0.123     0.005     0.143
   hold buffers                                     0.163     0.049     0.000     0.212
   tie cells                                        0.000     0.000     0.000     0.000
   taps and row ends                                0.000     0.000     0.000     0.000
   fillers                                          0.000     0.000     0.000     0.000
   macros                                          17.407     0.034     0.644    18.086
   all instances                                   20.496     1.845     0.670    23.011

Worst paths
-----------

From ``make report-worst-paths`` on the release build (``build/signoff/worst_paths.txt``). The
worst setup paths of the top are those of release 1.4, from ``fab_out_ready``, and the worst hold
path at FF ends at release 1.4's worst endpoint. The second worst at FF, +5.5 ps, is a scan hop that
the patch added, into ``hist_last[2]``. No new cone is among the three worst setup paths of any mode
and corner.

::

   func setup at SS
     1. +144.7 ps  clk_fab  fab_out_ready to clockgate$_2/ENA, depth 7
   func setup at FF
     1. +313.2 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[7], depth 12
   func hold at SS
     1. +25.7 ps  clk_core  u_sequencer.ctl_base[31] to u_sequencer.ctl_base[11]/SI, depth 0
   func hold at FF
     1. +4.7 ps  clk_core  u_filter.queue_source[122] to u_label_out.g_slot[2].stored[6]/SI, depth 0
     2. +5.5 ps  clk_core  u_histogram.read_bin[7] to u_sequencer.hist_last[2]/SI, depth 0

What was not checked
--------------------

- Crosstalk on setup and hold, current density and antennas (the kit has no rules), as in release
  1.4. The SRAM views are typical-only.
- The proofs of the mutant survivors, which stop at their CPU limit. The port traces of survivors 7,
  18 and 29 cover the 12 runs of the bench, not every input.
- The histogram phase on tiles that are neither full nor empty is bounded in the specification from
  158 measured jobs, not proved.
- The power recovery's ranking rests on sign-off's power table of ``eco-5``, under the workload of
  the bench; another workload may order the candidates otherwise. The swapped registers were judged
  by their timing at every scene, not by a simulation of their own.
