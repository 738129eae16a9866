ccu_top: whole sign-off open on the mutant draw only
====================================================

The whole run ``top-13`` ends ``SIGNOFF OPEN``: 28 checks pass, and the mutant draw, 25 of 30
against 26, is the only open item. It runs on the partition of ``lane-6``, which ``levels`` now
accepts, with LVT registers, the bump feed and the stronger supply path of
``runs/top_bump_feed.rst``, and the partition's timing views written with scan_en free, so that the
lockup latches' inputs are timed in both modes. It was run with ``--record``.

::

   PASS  electrical   13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN ccu_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

================================  ======================  ======================
Figure (sign-off)                 ``top-6``               ``top-13``
================================  ======================  ======================
verdict                           FAIL                    OPEN (mutants)
failing checks                    ir, electrical,         none
                                  constrained, record
setup slack, func SS (ns)         0.054                   0.121
setup slack, shift SS (ns)        not recorded            0.550
hold slack, FF, both modes (ns)   0.011                   0.012
hold slack, SS, both modes (ns)   not recorded            0.034
static drop VDD, VSS              19.0%, 18.6%            1.13%, 1.01%
synthesized cells                 20,734                  20,010
placed cells                      not recorded            37,146
cell area (um2)                   5,309.7                 5,610.7
die (um)                          341.28 x 170.64         341.28 x 170.64
power at the workload (mW)        92.3                    93.0
DRC, LVS, router violations       0, clean, 0             0, clean, 0
================================  ======================  ======================

The project's own checks on the same final netlists and parasitics:

===============================================  ==========================================
Check                                            Result
===============================================  ==========================================
flat timing, func, SS and FF                     setup +126.5 and +296.2 ps, hold +33.8 and
                                                 +11.5 ps
flat timing, shift, SS and FF                    setup +668.9 and +831.5 ps, hold +33.8 and
                                                 +11.5 ps
``clk_core`` insertion, latest sink, SS and FF   558.3 and 329.7 ps, skew 48.8 and 33.4 ps
``clk_fab`` insertion, latest sink, SS and FF    560.7 and 331.9 ps, skew 7.9 and 13.4 ps
scan shift, 9 chains                             passed, lengths 1,694 to 1,698 and 676
cell list, SLVT share                            no off-list cell, 2.5% SLVT
bump feed points against the final straps        match
===============================================  ==========================================

The flat hold slack at FF, 11.5 ps, is 0.7 ps below the 12.2 ps that sign-off reads from the partition's
views. Mutant survivors are listed in ``runs/bench_mutants.rst``.

``make signoff`` on a clean clone of the commit that recorded these runs, with an empty build
folder, rebuilt both levels from synthesis to GDS and gave the same verdicts: ``ccu_lane`` ``SIGNOFF
PASS`` (28 passed, ``record`` among them) and ``ccu_top`` ``SIGNOFF OPEN`` (29 passed, ``record``
among them; open: mutants). Every one of the project's own checks passed there, with the same
insertion figures (558.3 ps at SS, 329.7 ps at FF).

Repeat on a new machine
-----------------------

On a machine with an empty build folder, the flow rebuilt both levels from synthesis to GDS, and the
whole sign-off runs were repeated on the same commit and tool versions. ``ccu_lane`` ended ``SIGNOFF
PASS`` (28 passed) and ``ccu_top`` ``SIGNOFF OPEN`` (29 passed; open: mutants), and the ``record``
check of each found every figure equal to ``runs/signoff.csv``: for the top, setup slack 0.121 ns,
hold slack 0.012 ns, 20,010 synthesized cells and 5,610.7 um2 of cell area.
The project's own checks of ``make signoff`` ran on the rebuilt layouts and all passed, with the
figures of the table above (``clk_core`` latest sink 558.3 ps at SS and 329.7 ps at FF, skew 48.8
and 33.4 ps; scan chains of 1,694 to 1,698 and 676 flops; 2.5% SLVT at the top), and ``make
handoff`` wrote the hand-off views.
