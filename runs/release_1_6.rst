Release 1.6: lane-40 and top-86
================================

``make signoff`` ran from a clean clone of commit 1662d24 with an empty build folder, on 2026-12-25,
in 73 minutes, on a machine shared with the own checks of the build before it and with a CI run. It
built both levels from the RTL to GDS, built the hand-off, ran ``signoff run --release`` on
``ccu_lane`` (run ``lane-40``) and on ``ccu_top`` (run ``top-86``), and ran the project's own
checks::

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top fails its listed mutant draw alone, 25 of 30 against 26, as in releases 1.4 and 1.5, and
``levels``, ``record``, ``rebuilt``, ``power`` and ``lock`` pass. ``make signoff`` ended with status 1
from that verdict alone: every own check passed. Among them are the scan shift check through all
chains, flat timing with every SRAM's derate measured and its test, insertion and skew, the cell
lists of all 16 netlists, floorplan and bumps, the hand-off SDC read flat and the hand-off timing
compared with the build tree, the scan arcs of every view and their test, and the port traces of
the listed mutant survivors with the test that refuses a caught mutant listed among them.

``runs/signoff.csv`` was renewed before the release by the record run ``top-84`` on the working
build, whose final DEF is the release's byte for byte (SHA-256 fd4474d3...2c1b58). The partition's
final layout and views are those of ``lane-34``.

The first release build, of commit 2d32746 (runs ``lane-39`` and ``top-85``), made the same layouts
and failed sign-off's ``rebuilt`` check as well as the mutant row::

   FAIL  rebuilt      4 of 6 items passed
           fail views/ccu_top.func.sdc: differs from build/handoff/ccu_top.func.sdc
           fail views/ccu_top.shift.sdc: differs from build/handoff/ccu_top.shift.sdc

The timer had written the banks' two derate lines after those of the top's own SRAMs, where the
working build had them before. It writes the derates of several libraries in an order of its own,
so ``scripts/write_sdc_alone.tcl`` now sorts each run of those lines in the top's file, and commit
1662d24 holds the views written that way.

What changed
------------

The RTL holds release 1.5's sample count and mends three faults of the status packets, each with a
run of the top testbench that failed before the mend. The top is laid out by its own flow from
synthesis with the pins of release 1.4, its timing views carry the arcs of scan shift, and its
hand-off SDCs derate the partitions' banks by 10% for the flat reading. The runs that decided it are
in ``runs/status_packets.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``eco-10``)
     - Release 1.6 (``top-86``)
   * - sign-off setup at SS, func and shift
     - +144.7 ps, +745.1 ps
     - +146.6 ps, +748.7 ps
   * - sign-off hold at SS and FF
     - +25.7 ps, +4.7 ps
     - +25.0 ps, +5.1 ps
   * - flat func setup at SS and FF, hold at SS and FF
     - +144.0, +319.3, +25.5, +4.8 ps
     - +144.7, +313.0, +26.8, +4.3 ps
   * - flat shift hold at SS and FF
     - 36.3 ps at SS, FF not recorded
     - 30.3 ps, 5.4 ps
   * - latest ``clk_core`` sink at SS, skew midway at SS and FF
     - 579.7 ps, 57.6 and 45.4 ps
     - 588.9 ps, 80.6 and 53.0 ps
   * - sign-off's skew figure
     - 86.3 ps
     - 68.8 ps
   * - static drop of the top, VDD and VSS
     - 1.33%, 1.53%
     - 1.33%, 1.53%
   * - placed cells of the top, SLVT share of the final netlist
     - 25,114, 4.3%
     - 25,484, 7.2%
   * - workload power at TT, the top's own
     - 93.876 mW, 29.012 mW
     - 94.021 mW, 29.156 mW
   * - pins of the top
     - those of release 1.4
     - those of release 1.4, to the nanometre
   * - top bench, 12 runs
     - 18.4 s
     - 22.1 s

Not checked
-----------

Crosstalk, current density and antennas are not checked, and the SRAM views are typical-only. The
Liberty views leave the SDC's derates off their clock-to-output arcs, which the integration manual
lists. The top's mutant draw remains the one pending row, and survivor 29's analysis sits at its
CPU limit (``runs/bench_mutants.rst``).
