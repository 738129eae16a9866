ccu_lane: whole sign-off passes
===============================

The whole run ``lane-6`` ends ``SIGNOFF PASS``, with 27 checks passed and none open. It is the first
run of the partition with LVT registers (``runs/flop_vt.rst``), with 0.312 um M5 supply pins
(``runs/top_bump_feed.rst``) and with the partition's own bench counted for coverage and mutants
(``runs/bench_mutants.rst``). It was run with ``--record``, so ``runs/signoff.csv`` holds its
figures.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ccu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ================  ================
Figure (sign-off)                ``lane-4``        ``lane-6``
===============================  ================  ================
verdict                          OPEN (mutants)    PASS
setup slack, func SS (ns)        0.095             0.144
setup slack, shift SS (ns)       5.15              5.16
hold slack, func and shift FF    0.016             0.016
hold slack, func and shift SS    0.050             0.039
clock latency, SS (ns)           0.124             0.130
clock skew (ns)                  0.025             0.025
IR drop (% of supply)            0.33              0.29
placed cells                     10,472            11,074
cell area (um2)                  1,571.2           1,623.3
die (um)                         49.68 x 105.84    49.68 x 105.84
mutants, all (control)           76.7% (90%)       90.0% (95%)
DRC, LVS, router violations      0, clean, 0       0, clean, 0
power at the workload (mW)       15.5              15.6
===============================  ================  ================

A release does not count the partition's own bench, and the top bench alone catches 23 of the 30
drawn mutants. The utilization of the project's own script is 52.2% at the floorplan and 56.9%
in the final layout.
