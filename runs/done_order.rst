DONE order: top-87 and top-88
=============================

Fault
-----

The fabric encoder holds one DONE request and one set of job values, written at each job's end.
When a job ended while the previous job's DONE still waited behind STATUS replies with
``fab_out_ready`` low, the second end merged into the waiting request and overwrote its values.
With the first DONE not yet started it left with the second job's values and the second DONE was
lost; with the first already under way its payload was safe, but its last beat cleared the
merged request, and the second DONE never came.

Two runs of the top testbench hold a job's DONE behind three and then two replies, run the next
job to its last label beat, send a START while that job waits and then let the output drain. On
the RTL of release 1.6 both ``hooks`` seeds fail::

   BENCH FAIL: DONE held behind 3 replies: DONE: CYCLES 1065, the bench counted 1109 (test hooks seed 2, ...)
   BENCH FAIL: DONE held behind 3 replies: DONE: CYCLES 1145, the bench counted 1520 (test hooks seed 1, ...)

A scratch copy with the two-reply case alone, and without the START, fails both seeds with the
second DONE missing::

   BENCH FAIL: job ended behind the last DONE, 2 replies: job hung: edge beats 83 of 83, label beats 17 of 17, DONE 0

Mend
----

The encoder passes ``done_pending`` to the sequencer, whose Output phase ends on the last label
beat only when no DONE is pending. Otherwise the job stays in phase 7, with ``CYCLES`` held from
the last label beat (``labels_sent``), until the pending DONE's last beat has entered the output
FIFO, and a START in that time is rejected. An assertion in the encoder refuses a ``send_done``
while a DONE is pending. With the mend all 12 bench runs pass and the workload takes 25,441
cycles. In every run without a held DONE, the traces of every ``fab_out`` beat, phase end,
``CYCLES``, ``REJECTED`` and label beat matched those of release 1.6 (random seed 3, packets,
reset_fab, reset_both seed 2 and reset_core seed 2 compared in full, the rest by their job lines).

A review of the mend worked through resets, a full FIFO, a reply and a DONE due together, and a
START swept over the cycles around the job's end, and found no lost or mixed DONE. It showed that
a fabric reset still drops the DONEs already in the output FIFO, up to two of them, as the
interface states for that reset. The mend leaves that behaviour as it was.

Layout
------

The top is a new run of its own flow from synthesis (19,674 cells in sign-off's synthesis, 7,636
registers), on the pins, floorplan, bumps and straps of release 1.4. The first layout, ``top-87``,
met every limit, but its ECO stage ran one round: the repair lifted ``ff_quiet`` from -2.2 to
+8.8 ps, and the reroute of 453 nets, 439 of them moved aside, left FF hold at 3.77 ps, under the
stage's 5 ps margin::

   scene      setup before   setup after   hold before    hold after
   ff               322.18        322.18          5.21          3.77
   ff_quiet         322.01        321.60         -2.22          8.77

Sign-off read hold at FF as +2.4 ps there, and flat func hold at FF was +2.41 ps. The ECO stage now
repeats its round on the new extraction, at most three times, until every scene meets its
margins. In ``top-88`` the second round added one buffer::

   ECO round 1 leaves 4 missed margins
   ECO round 2 leaves 0 missed margins

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``top-86``)
     - ``top-87``
     - ``top-88``
   * - sign-off setup at SS (func)
     - +146.6 ps
     - +151.1 ps
     - +151.1 ps
   * - sign-off hold at FF
     - +5.1 ps
     - +2.4 ps
     - +3.5 ps
   * - flat func hold at FF
     - +4.3 ps
     - +2.41 ps
     - +4.47 ps
   * - latest ``clk_core`` sink at SS, skew midway
     - 588.9 ps, 80.6 ps
     - 580.1 ps, 59.7 ps
     - 580.1 ps, 59.7 ps
   * - sign-off's skew figure
     - 68.8 ps
     - not read
     - 96.0 ps
   * - cell area, placed cells of the top
     - 4,631.2 um2, 25,484
     - 4,670.2 um2
     - 4,670.3 um2, 25,703
   * - workload power at TT with the partitions
     - 94.021 mW
     - not read
     - 94.239 mW

``top-88`` is the ``--record`` run that renewed ``runs/signoff.csv``. It ended ``SIGNOFF OPEN`` on
the listed mutant row alone, whose draw and survivors (7, 11, 18, 25 and 29, 25 of 30) are those of
release 1.6. The partition's sign-off on the same build passed with every figure as recorded.

Not checked
-----------

Crosstalk, current density and antennas are not checked, and the SRAM views are typical-only.
Sign-off's skew figure, over the top's own registers, rose from 68.8 to 96.0 ps and stands 4 ps
under 100 ps; the project's insertion check reads 59.7 ps midway at SS. The cause of the rise was
not traced.
