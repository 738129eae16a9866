Release 1.2: lane-17 and top-26
===============================

``make signoff`` ran from a clean clone of commit f1fee93 with an empty build folder, on
2026-12-23, in about 45 minutes. It synthesized and laid out both levels through the ECO stage to
GDS, built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run ``lane-17``) and then on
``ccu_top`` (run ``top-26``), and ran the project's own checks, the hand-off checks and their tests
among them. Against release 1.1 the partition is judged by its own testbench at its ports
(``runs/bench_mutants.rst``), the top's testbench simulates a third less and draws random tile
bases (``runs/bench_time.rst``), and the top's M8 and M9 straps are 1.7 um wide and 1 um apart
(``runs/top_strap_spacing.rst``).

The partition is signed off. The top fails the mutant draw alone, its listed item in
``signoff/pending``, and its ``levels`` check now passes on the partition's run::

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

Lines of the two sign-off logs, partition first::

   PASS  bench        13 of 13 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 321 s
   PASS  bench        16 of 16 items passed, 448 s
   FAIL  mutants      1 of 2 items passed, 1151 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s

Every other check passed at both levels, ``rebuilt``, ``record`` and ``lock`` among them, and every
own check passed. The partition's layout is that of release 1.1. The top's layout follows from the
new straps, and the router's own final count at the top is 0, where it was 187.

Figures
-------

=========================================  ======================  ======================
Figure                                     ``ccu_lane`` (lane-17)  ``ccu_top`` (top-26)
=========================================  ======================  ======================
verdict under ``--release``                PASS                    FAIL (mutants)
bench that counts the draw                 ``tb/ccu_lane_tb.sv``   ``tb/ccu_top_tb.sv``
mutants, all modules                       27 of 30                25 of 30
mutants, control logic                     19 of 20                19 of 20
lines, branches covered                    100%, 100%              100%, 100%
bench runs (``rtl_simulation_s``)          10 runs, 4.0 s          12 runs, 19.2 s
setup WNS at SS, func / shift              +144.1 / +5,156.1 ps    +120.6 / +549.9 ps
setup WNS at FF, func / shift              +441.2 / +5,428.7 ps    +288.0 / +777.6 ps
hold WNS at SS, both modes                 +39.5 ps                +33.7 ps
hold WNS at FF, both modes                 +15.5 ps                +12.1 ps
clock latency / skew (sign-off)            130 / 25 ps             521 / 73 ps
IR drop                                    0.29%                   1.25% VDD, 1.13% VSS
DRC, LVS                                   clean, clean            clean, clean
router's own final count                   0                       0
placed cells                               11,074                  37,142
die area                                   5,258 um2               58,236 um2
power (workload, TT)                       16.3 mW                 95.8 mW
ECO stage                                  unchanged               unchanged
=========================================  ======================  ======================

The partition's power comes from its own bench's ``workload`` run, which replays lane 0's share of
the workload graph: 16.26 mW against 15.57 mW under the top's workload in release 1.1, 4.4% more,
because the bench's other lanes use no root cache and send somewhat more remote traffic. The top
counts each partition at that figure, which with the narrower straps raises its static drop from
1.13% to 1.25% on VDD and from 1.01% to 1.13% on VSS, against 2%.

Flat across the levels (``make check-insertion``), ``clk_core`` reaches its latest sink at
557.5 ps at SS and 329.4 ps at FF with 48.4 and 33.4 ps of skew, and ``clk_fab`` at 560.2 and
331.5 ps with 7.9 and 13.2 ps. Flat timing with the hand-off SDC gives func setup +115.3 ps at SS
and +296.5 ps at FF, hold +33.8 and +11.5 ps, shift setup +669.6 and +831.9 ps. The scan shift
check passed 8 chains of 214 or 215 flops in the partition and 9 at the top (1,694 to 1,698 flops,
and 676 on ``clk_fab``). The cell check found no off-list cell in the 16 netlists, with SLVT at most
4.3% in the partition and 3.9% at the top, both at the scan stage.

Bench time under load
---------------------

In these runs sign-off's own jobs ran beside each bench, and it noted 4.0 s for the partition's ten
runs and 19.2 s for the top's twelve. The top's bench took 12.4 s with nothing else running and
18.7 s beside 15 CPU-bound processes (``runs/bench_time.rst``). A whole sign-off on another 15-core
machine slowed the earlier top bench by a factor of 2.6 to 3.1, which would put this bench at 32 to
38 s there: inside the 40 s that sign-off asks, but with little margin. That factor was not
reproduced on this machine, where the factor was about 1.5.

Open
----

- The top's mutant draw, 25 of 30 against 26, with survivors 7, 11, 18, 24 and 29 (``signoff/pending``,
  ``runs/bench_mutants.rst``).
- Survivors of the partition's draw: 9 (round-robin order among a bank's local requesters, which
  the specification leaves free), 11 (a term read only on a compare-and-swap response), 24 (an SRAM
  enable held at 1) and 102 (the reset of a register written before it is read).
- The partition bench leaves unchecked the order in which a bank's remote queue is served, the
  round-robin order among local contexts and an exact echo delay, and it accepts a Sample or Filter
  echo four cycles after the command, a bound that the interface document does not state.
- Current density is not checked, the kit has no antenna rules, and the SRAM views are
  typical-only, so corner timing, power and drop are estimates.
