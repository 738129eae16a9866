Release 1.0: lane-10 and top-16
===============================

``make signoff`` ran from a clean clone of commit f790daa with an empty build folder, on
2026-12-23, in 35 minutes. It synthesized and laid out both levels through the ECO stage to GDS,
built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run ``lane-10``) and then on
``ccu_top`` (run ``top-16``), and ran the project's own checks. ``make check-handoff-sdc``,
``make check-handoff-timing`` and their tests then ran on the same build folder.

Neither level is signed off. Each fails the mutant draw, which a release counts with the top's
testbench alone, and the top fails ``levels`` because the partition's release run failed::

   SIGNOFF FAIL ccu_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, antenna, faults
   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every other check passed at both levels, ``rebuilt`` (6 of 6 views each) and ``record`` among them,
and every own check passed. The layouts equal those of ``lane-6`` and ``top-13``: the final DEFs are
byte-identical, and the ECO stage reports ``the layout is unchanged`` at both levels. The lock was
compared with the specification's limits and passed.

Figures
-------

=========================================  ======================  ======================
Figure                                     ``ccu_lane`` (lane-10)  ``ccu_top`` (top-16)
=========================================  ======================  ======================
verdict under ``--release``                FAIL (mutants)          FAIL (mutants, levels)
mutants, all modules, main testbench       23 of 30                25 of 30
mutants, control logic, main testbench     18 of 20                19 of 20
setup WNS at SS, func / shift              +144.1 / +5,156.1 ps    +120.9 / +549.9 ps
setup WNS at FF, func / shift              +441 / +5,428 ps        +288 / +778 ps
hold WNS at FF, both modes                 +15.5 ps                +12.2 ps
clock latency / skew (sign-off)            130 / 25 ps             521 / 74 ps
IR drop                                    0.29%                   1.13%
DRC, LVS                                   clean, clean            clean, clean
placed cells                               11,074                  37,146
die area                                   5,258 um2               58,236 um2
power (workload, TT)                       15.6 mW                 93.0 mW
ECO stage                                  unchanged               unchanged
=========================================  ======================  ======================

The top's latency and skew from sign-off count its own registers only. Flat across the levels
(``make check-insertion``), ``clk_core`` reaches its latest sink at 558.3 ps at SS and 329.7 ps at FF
with 48.8 and 33.4 ps of skew, and ``clk_fab`` at 560.7 and 331.9 ps. Flat timing with the hand-off
SDC gives func setup +115.2 ps at SS and +296.2 ps at FF, hold +33.8 and +11.5 ps, and equals the
flat timing of the hand-off folder alone in every figure. The scan shift check passed 8 chains of
214 or 215 flops in the partition and 9 at the top (1,694 to 1,698 flops, and 676 on ``clk_fab``).
The cell check found no off-list cell in any of the 16 netlists, with SLVT at most 4.3% (partition,
scan stage) and 3.9% (top, scan stage).

Worst paths
-----------

``scripts/worst_paths.py`` on each run's reports:

``ccu_lane`` func setup at SS, +144.1 ps, 21 cells, from the address register of a find context
through the bank's request match and arbitration to the bank's read row::

   from g_context[0].u_context.address[1]$_SDFFE_PP0P_
   to   g_bank[3].u_bank.read_row[0]$_SDFF_PP0_
      0.1043    0.2503 ^ g_context[0].u_context.address[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      ...
      0.0284    1.0879 ^ hold2709/Y (BUFx2_ASAP7_75t_R)
      0.0552    1.1755 v _14704_/Y (AND2x2_ASAP7_75t_R)
                0.1441   slack (MET)

A hold buffer sits on this path, so hold repair of a short branch cost it 28 ps. Next to try: route
that hold buffer's branch apart from the long path, or give ``read_row`` a later capture clock by a
leaf buffer on its net.

``ccu_lane`` shift setup at SS is +5.16 ns (``rst_n`` to ``lkp_rsp_data[17]``, 8 cells) and needs
nothing.

``ccu_lane`` hold at FF, +15.5 ps in both modes, no logic between two scan flops of one context::

   from g_context[10].u_context.step[1]$_SDFFE_PP0P_
   to   g_context[10].u_context.state[0]$_SDFF_PP0_   (SI)
      0.0331    0.1121 v g_context[10].u_context.step[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                0.0155   slack (MET)

``ccu_top`` func setup at SS, +120.9 ps, 12 cells, from the ``label_ready`` input with its 625 ps
budget to the label output's room register::

   from label_ready
   to   u_label_out.room$_DFF_P_
      0.0257    1.1975 v input12808/Y (BUFx6f_ASAP7_75t_R)
      ...
      0.0129    1.5395 ^ _33048_/Y (INVx2_ASAP7_75t_SL)
                0.1209   slack (MET)

Next to try: place ``u_label_out.room`` and its cone nearer the label pins, whose input buffer
already drives into the core, and upsize the AND tree behind ``input12808``.

``ccu_top`` shift setup at SS, +549.9 ps, 9 cells, from a fabric input FIFO word to the decoder's
beat register, under the 1.0 ns bound of the crossing between the clocks; it needs nothing.

``ccu_top`` hold at FF, +12.2 ps in both modes, a scan hop in the crossbar::

   from u_xbar.u_request.g_source[3].g_slot[1].held[14]$_DFF_P_
   to   u_xbar.u_request.g_source[3].g_slot[1].held[12]$_DFF_P_   (SI)
      0.0296    0.3062 v u_xbar.u_request.g_source[3].g_slot[1].held[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                0.0122   slack (MET)

Both hold paths are direct QN to SI hops. Next to try: a larger hold margin for scan inputs alone
in the ECO stage. A trial with a 22 ps margin on the partition (``lane-8``, ``runs/eco_stage.rst``)
raised hold to +22.8 ps with 758 buffers, but the router rewired a kept port net, which the stage's
check refused, so that step must first keep the port nets out of the router's way.

Placed cells by class
---------------------

``make report-cell-classes`` on the final DEFs:

===========================================  ==========  ==========
Class                                        ccu_lane    ccu_top
===========================================  ==========  ==========
logic                                        7,090       12,478
registers                                    1,719       7,421
lockup latches                               0           32
clock gates                                  36          109
clock tree and root delay chain              35          341
port buffers                                 245         524
scan enable tree and test gating             16          48
repair buffers (slew, load, length, setup)   438         6,229
hold buffers                                 1,495       9,668
tie cells                                    0           296
placed cells                                 11,074      37,146
synthesized cells                            8,865       20,010
===========================================  ==========  ==========

The top grows by 17,136 cells from synthesis. Hold buffers make 9,668 of them: their chains end at
5,463 pins, 4,335 of which are scan inputs (``scripts/cell_classes.py --hold-sinks``), since a scan
hop has no logic and the flow repairs hold at both corners and in shift mode. Repair buffers make
6,229, most of them from global routing's slew and length repair on the long wires between the
south band and the partitions' pins (3,632 buffers in that stage's ``repair_design``).

Global routing
--------------

Global routing of ``top-16`` ended with the same 39 overflow edges as ``top-13``
(``GRT-9010 39 gcell edges exceed the adjusted capacity by 40 tracks; all have free tracks``), and
detailed routing closed them, as ``runs/top_overflow_edges.rst`` describes.

Failed or unchecked
-------------------

* Mutants with the main testbench: ``ccu_lane`` 23 of 30, ``ccu_top`` 25 of 30, against 26
  (``runs/bench_mutants.rst``). This is the release's only failing check, and the top's ``levels``
  follows from it.
* The bench's 12 runs took 24 to 25 s of the 40 s allowed at a load average of about 3; 43% of the
  time is the simulator's scheduler. No change was made.
* Current density is not checked, the static drop of the top rests on a pessimistic model of the
  partitions' current, and antennas have no rules in the kit.
* In shift mode OpenSTA passes no edge through clock gates held open by ``scan_en``, so a timer
  other than sign-off leaves their registers untimed with the hand-off SDC.
* Timing figures rest on the SRAMs' typical-only views and are estimates.
