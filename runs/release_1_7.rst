Release 1.7: lane-41 and top-89
===============================

``make signoff`` ran from a clean clone of commit 5886787 with an empty build folder, on 2026-12-25,
in 57 minutes, on a machine shared with a CI run for its first quarter of an hour. It built both
levels from the RTL to GDS, built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run
``lane-41``) and on ``ccu_top`` (run ``top-89``), and ran the project's own checks::

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top fails its listed mutant draw alone, 25 of 30 against 26, with the survivors of release 1.6
(7, 11, 18, 25 and 29), and ``levels``, ``record``, ``rebuilt``, ``power`` and ``lock`` pass.
``make signoff`` ended with status 1 from that verdict alone: every own check passed, among them
the scan shift check through all chains, flat timing with every SRAM's derate measured, insertion
and skew, the cell lists of all 16 netlists, floorplan and bumps, the hand-off SDC read flat and
the hand-off timing compared with the build tree, the scan arcs of every view, and the port traces
of survivors 7, 18 and 29 (none changes a port in the 12 runs) with the test that refuses a caught
mutant listed among them.

Both final DEFs are those of the working build byte for byte: the top's that of ``top-88`` (SHA-256
42d624cb...), whose ``--record`` run renewed ``runs/signoff.csv``, and the partition's that of
``lane-34``. The partition's views are unchanged.

What changed
------------

A job now stays in Output until the previous job's DONE has entered the output FIFO, so that no
DONE is lost or sent with another job's values however long the output stalls. Two bench runs that
failed on release 1.6 pass. The top is a new run of its own flow with the pins of release 1.4, and
its ECO stage repeats its round until every margin is met. The runs that decided it are in
``runs/done_order.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``top-86``)
     - Release 1.7 (``top-89``)
   * - sign-off setup at SS, func and shift
     - +146.6 ps, +748.7 ps
     - +151.1 ps, +762.6 ps
   * - sign-off hold at SS and FF
     - +25.0 ps, +5.1 ps
     - +27.2 ps, +3.5 ps
   * - flat func setup at SS and FF, hold at SS and FF
     - +144.7, +313.0, +26.8, +4.3 ps
     - +143.4, +326.6, +26.9, +4.5 ps
   * - flat shift hold at SS and FF
     - 30.3 ps, 5.4 ps
     - 28.1 ps, 6.7 ps
   * - latest ``clk_core`` sink at SS, skew midway at SS and FF
     - 588.9 ps, 80.6 and 53.0 ps
     - 580.1 ps, 59.7 and 41.8 ps
   * - sign-off's skew figure
     - 68.8 ps
     - 96.0 ps
   * - static drop of the top, VDD and VSS
     - 1.33%, 1.53%
     - 1.33%, 1.53%
   * - synthesized and placed cells of the top, SLVT share of the final netlist
     - 19,503, 25,484, 7.2%
     - 19,674, 25,703, 5.4%
   * - workload power at TT, the top's own
     - 94.021 mW, 29.156 mW
     - 94.239 mW, 29.374 mW
   * - workload cycles
     - 25,441
     - 25,441
   * - top bench, 12 runs
     - 22.1 s
     - 19.1 s

Not checked
-----------

Crosstalk, current density and antennas are not checked, and the SRAM views are typical-only. The
Liberty views leave the SDC's derates off their clock-to-output arcs, which the integration manual
lists. Sign-off's skew figure stands 4 ps under 100 ps, and the cause of its rise was not traced. A
fabric reset still drops the DONEs in the output FIFO, as the interface states. The top's mutant
draw remains the one pending row, and survivor 29's analysis sits at its CPU limit
(``runs/bench_mutants.rst``).
