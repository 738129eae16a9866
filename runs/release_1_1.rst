Release 1.1: lane-13 and top-19
===============================

``make signoff`` ran from a clean clone of commit be34c54 with an empty build folder, on
2026-12-23, in 45 minutes. It synthesized and laid out both levels through the ECO stage to GDS,
built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run ``lane-13``) and then on
``ccu_top`` (run ``top-19``), and ran the project's own checks, the hand-off checks and their tests
among them. Against release 1.0 the testbench is faster and has the near-root job, and the ECO stage
holds the clock and port nets when it repairs (``runs/bench_mutants.rst``,
``runs/eco_hold_wiring.rst``).

Neither level is signed off. Each fails the mutant draw, which a release counts with the top's
testbench alone, and the top fails ``levels`` because the partition's release run failed::

   SIGNOFF FAIL ccu_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, antenna, faults

Every other check passed at both levels, ``rebuilt``, ``record`` and ``lock`` among them, and every
own check passed. The final DEFs and the top's netlist are byte-identical to those of release 1.0,
and the ECO stage reports ``the layout is unchanged`` at both levels with no repair asked for. The
GDS files differ from release 1.0 only in their stream dates, so every layout figure below repeats.

Figures
-------

=========================================  ======================  ======================
Figure                                     ``ccu_lane`` (lane-13)  ``ccu_top`` (top-19)
=========================================  ======================  ======================
verdict under ``--release``                FAIL (mutants)          FAIL (mutants, levels)
mutants, all modules, main testbench       23 of 30                25 of 30
mutants, control logic, main testbench     18 of 20                19 of 20
bench, 12 runs (``rtl_simulation_s``)      20.9 s                  21.7 s
setup WNS at SS, func / shift              +144.1 / +5,156.1 ps    +120.9 / +549.9 ps
setup WNS at FF, func / shift              +441.2 / +5,428.7 ps    +287.8 / +777.6 ps
hold WNS at SS, both modes                 +39.5 ps                +33.7 ps
hold WNS at FF, both modes                 +15.5 ps                +12.2 ps
clock latency / skew (sign-off)            130 / 25 ps             521 / 74 ps
IR drop                                    0.29%                   1.13%
DRC, LVS                                   clean, clean            clean, clean
placed cells                               11,074                  37,146
die area                                   5,258 um2               58,236 um2
power (workload, TT)                       15.6 mW                 93.0 mW
ECO stage                                  unchanged               unchanged
=========================================  ======================  ======================

Flat across the levels (``make check-insertion``), ``clk_core`` reaches its latest sink at
558.3 ps at SS and 329.7 ps at FF with 48.8 and 33.4 ps of skew, and ``clk_fab`` at 560.7 and
331.9 ps with 7.9 and 13.4 ps. Flat timing with the hand-off SDC gives func setup +115.2 ps at SS
and +296.2 ps at FF, hold +33.8 and +11.5 ps, shift setup +668.9 and +831.5 ps. The scan shift
check passed 8 chains of 214 or 215 flops in the partition and 9 at the top (1,694 to 1,698 flops,
and 676 on ``clk_fab``). The four-state reset check saw no unknown control output in 862 edges. The
cell check found no off-list cell in the 16 netlists, with SLVT at most 4.3% in the partition and
3.9% at the top, both at the scan stage. The placed cells by class, the worst paths and the top's
growth from 20,010 to 37,146 cells are those of ``runs/release_1_0.rst``.

Router markers on the top's straps
----------------------------------

The router's final count in the top's route stage lists 187 ``Metal Spacing`` markers, each
between a VDD and a VSS strap of the mesh on M8 or M9, for example::

   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (0.0000, 3.0000) - (341.2800, 3.7000) on Layer M8

Sign-off's DRC deck passes the top's GDS with no violation, and its routing figure counts none.
In ``runs/runs.csv`` the column "router DRC" holds sign-off's figure in rows whose figures come from
sign-off, which read 0 at the top, and the router's own count in the rows of the ECO stage's
report, which read 187. Why the router's rule and the deck differ between these straps was not
examined, and the straps were not changed. No other router violation is left at either level.

Open
----

- Mutant draw under the release bars at both levels (``runs/bench_mutants.rst``).
- Current density is not checked, and the kit has no antenna rules.
- The SRAMs have typical-only views, derated by 10% at the top, so timing and power at the corners
  are estimates.
- In shift mode OpenSTA leaves the registers behind clock gates untimed in the project's own flat
  and hand-off checks. Sign-off times them.
