Status packets, scan arcs and flat derates
==========================================

Release 1.6 mends three faults of the fabric port's STATUS and DONE packets, gives the top's timing
views the arcs of scan shift, and derates the partitions' parent banks by 10% in every flat reading.
This record gives the faults, the runs that laid the change out and the figures before and after.
Each layout ran at the flow's six threads in the project's build folder.

The faults
----------

Three runs of the top testbench failed on the RTL of release 1.5 (commit 7cb7119, which added the
tests), one for each fault::

   packets seed 1  BENCH FAIL: STATUS REJECTED 0, but 1 refused STARTs were taken before its request (cycle 44)
   hooks seed 1    BENCH FAIL: STATUS_REQ taken 3 cycles before the last label beat: STATUS in phase 0 left
                   ahead of the job's DONE (request at cycle 64828)
   hooks seed 2    BENCH FAIL: START taken 2 cycles before the last label beat: DONE: phase 1

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - a STATUS reply right behind a refused START misses it in ``REJECTED``
     - the refusal reaches ``REJECTED`` through ``start_refused`` and the counter's two registers,
       one cycle after a reply built right behind the START reads it
     - the encoder holds a reply while ``rejected_settling``, one cycle behind ``start_refused``, is
       high
   * - a STATUS built in the first idle cycle leaves ahead of the job's DONE
     - the encoder chose a DONE from ``done_pending`` alone, which follows ``send_done`` by a cycle
     - the encoder holds a reply in the cycle of ``send_done``
   * - a DONE that waits carries the next job's counters
     - the DONE was built from the live counters when its first beat entered the FIFO, and an
       accepted START clears them
     - the encoder takes the job's values behind a clock gate at ``send_done`` (192 registers) and
       builds every DONE from them with phase 0

A DONE that leaves at once carries the values that it carried before, since the counters have
settled by the cycle of ``send_done``. The workload takes 25,441 cycles, as before. The bench also
checks every STATUS against the refused and malformed packets taken before its request, and every
DONE against its own job, in all 12 runs.

A new run, not a second ECO
---------------------------

The 192 registers of the DONE's values are enabled by ``send_done``, an enable that no clock gate of
release 1.4's tree serves. The functional ECO of release 1.5 clocks each new register from an
existing leaf with the same enable, and keeps the clock tree frozen, so it could not take them.
``rtl/`` and ``tb/`` therefore hold the patches of release 1.5 and the mends, and the top is laid out
by its own flow from synthesis, on the floorplan, bumps and straps of release 1.4. The ECO's files stay
in the tree outside the build and CI, and run at commit f9987fb. The partition keeps the layout and
views of ``lane-34`` byte for byte, and ``lane-38`` signed them off again with the same figures.

Run ``top-81`` built the top on commit d042d95 and closed at its first run. Sign-off's record run of
that build (``top-82``) ended ``SIGNOFF OPEN`` on the listed mutant row alone. Its pin
placer had moved 517 of the 545 signal pins along their edges, ``clk_fab`` from x = 274.329 to
271.593 um among them, so the chip would have had to route every instance anew. That build was not
released.

Run ``top-83`` lays the pins from a table of release 1.4's abstract (``flow/ccu_top/pins.txt``,
written by ``scripts/pin_table.py``) in place of the pin placer. Its LEF has every pin of release
1.4 to the nanometre. It missed the insertion limit on one branch of the tree::

   FAIL clk_core at ss: insertion 607.5 ps over 595.0 at u_sequencer.retired[14]$_DFF_P_/CLK

The branch runs from ``clkbuf_5_0__f_clk_core``, a BUFx12 that drives four leaf buffers and the two
clock buffers that the floorplan hangs beside them for a staging RAM, with a 48 ps edge after
routing. The sizing of slow tree drivers stopped at BUFx12, the largest size of its list, and the
leaf behind it took 55.8 ps on that edge. In ``top-84`` the sizing may also take BUFx16f, the root's
size, and the latest sink came to 588.9 ps, with every other figure within its bar:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``eco-10``)
     - ``top-81``
     - ``top-84``
   * - synthesized cells, registers of the top
     - 19,228
     - 19,503, 7,635 registers
     - 19,503, 7,635 registers
   * - placed cells of the top
     - 25,114
     - 25,190
     - 25,484
   * - sign-off setup at SS, func and shift
     - +144.7 ps, +745.1 ps
     - +135.7 ps, +754.2 ps
     - +146.6 ps, +748.7 ps
   * - sign-off hold at SS and FF
     - +25.7 ps, +4.7 ps
     - +27.5 ps, +2.3 ps
     - +25.0 ps, +5.1 ps
   * - flat func setup at SS and FF, hold at SS and FF
     - +144.0, +319.3, +25.5, +4.8 ps
     - +133.4, +315.3, +28.1, +2.9 ps
     - +144.7, +313.0, +26.8, +4.3 ps
   * - latest ``clk_core`` sink at SS and FF
     - 579.7 ps, 350.6 ps
     - 584.9 ps, 353.7 ps
     - 588.9 ps, 354.4 ps
   * - ``clk_core`` skew midway at SS, sign-off's skew figure
     - 57.6 ps, 86.3 ps
     - 86.1 ps, 92.0 ps
     - 80.6 ps, 68.8 ps
   * - SLVT share of the final netlist
     - 4.3%
     - 5.4%
     - 7.2%
   * - top's own workload power at TT
     - 29.012 mW
     - 29.033 mW
     - 29.156 mW

The top's own power rose by 0.144 mW against release 1.5. The new run has none of the ECO's power
recovery, which had swapped 250 cells to a higher threshold voltage, and it places the 193 new
registers and 370 more cells than the ECO's layout, with SLVT at 7.2% of the final netlist against
4.3%. No power target binds the top, and the specification's limits hold. The flat skew midway grew
because the new trees reach the partitions' clock pins earlier (the earliest register midway at SS
is a partition's job queue word at 470.6 ps), while sign-off's skew figure fell to 68.8 ps.

The mutant draw of the top reads 25 of 30 and 19 of 20, with the survivors of release 1.5. The
staging-threshold mutant is now numbered 25, where it was 24, and mutant 23, a bit of
``done_links`` stuck at 1, lies in the new code and is caught. ``make check-mutant-traces`` passes on
the draw of ``top-81`` with the list moved to ``tests/mutant_traces.txt``.

Scan arcs of the top's views
----------------------------

The top's Liberty views were written from the func constraints, which hold ``scan_en`` at 0, so
neither ``scan_en`` nor any ``scan_out`` pin had an arc. ``flow/ccu_top/views.tcl`` now frees
``scan_en`` as the partition's view script does. Timing groups by pin class, the same at SS, TT and
FF, on the database of ``top-81``, and the same in ``top-84``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Before
     - After
   * - ``scan_en``
     - 0
     - 4: setup and hold to ``clk_core`` and ``clk_fab``
   * - ``scan_in[8:0]``
     - 18
     - 18, values unchanged
   * - ``scan_out[8:0]``
     - 0
     - 36: a clock arc and a ``scan_en`` arc on each pin, early and late
   * - functional pins (526)
     - 1,056
     - 1,056, every arc unchanged in type and value

Timed inside a wrapper at a 10 ns period against flat timing of the netlist, ``scan_in`` and
``scan_en`` agree within 0.1 ps at SS and FF. The clock arcs to ``scan_out`` read 46 to 50 ps faster
at SS and 25 to 28 ps at FF, and the functional outputs of the views of release 1.5 show the same
gap (32 to 44 ps at SS). Against flat timing without derates they agree within 0.5 ps, so the view
writer leaves the SDC's derates off every clock-to-output arc. This is listed as a known limit in
the integration manual. ``make check-scan-arcs`` checks every hand-off view of both levels, and
``test-check-scan-arcs`` shows it refusing a view cut short, a ``scan_out`` without a clock arc and
``scan_en`` without hold.

Derate of the banks in flat readings
------------------------------------

The partition's SDC derates its ``fakeram7_256x32`` banks by 10%, and the top's SDC its own two
SRAMs. The top's hand-off SDC, which a flat reading uses, was written in the top's own session,
where each partition is an abstract and no bank exists, so in every flat reading the 16 banks took
only the general 5%. Bank 0's clock-to-output arc of 218.00 ps read 228.90 ps at SS late and 207.10
ps at FF early.

``constraints/ccu_top.flat.sdc`` holds the two bank lines. The top's hand-off SDCs carry them, and
the project's flat readings of its own SDC take them, while the top's own flow never reads the
file. On the database of ``top-81``:

.. list-table::
   :header-rows: 1

   * - Reading
     - Banks at 5%
     - Banks at 10%
   * - worst flat figure, every mode, corner and check
     - as in the table above
     - unchanged
   * - worst path launched by a bank, func SS setup / FF hold
     - 283.43 ps / 215.35 ps
     - 272.53 ps / 204.45 ps
   * - bank 0 clock-to-output, SS late / FF early
     - 228.90 ps / 207.10 ps
     - 239.80 ps / 196.20 ps

``make check-flat-timing`` now measures the derate on the clock-to-output arc of every SRAM instance
at SS and FF and fails unless it reads 1.10 late and 0.90 early. In shift the open timer passes no
rising edge to the histogram table's clock pin (the clock gate case of ``runs/handoff.rst``), so
that instance is reported untimed there and measured in func. ``make test-flat-derate`` shows the
check refusing the hand-off SDC without the bank lines::

   FAIL late derate of fakeram7_256x32 at ss is 1.050 on 16 of 16 instances, not 1.100

Not checked
-----------

- The testbench catches the second fault only where the request is taken 3 cycles before the last
  label beat and the first case of the third only at 1 or 2 cycles. The sweeps cover 0 to 7 cycles,
  so a change of the clock crossing's latency would move the hit within them.
- A START refused in a job's last cycle may be missing from that job's DONE, since a DONE's
  ``REJECTED`` is read as it is built. The bench allows this.
- The lower bounds on ``REJECTED`` and ``MALFORMED`` restart at 0 after a reset, because a packet may
  be lost with the FIFOs then.
- The rate of 2.43 edges a cycle for lookups that crowd one lane (Chard-CCU specification, Known
  limits of performance) comes from a scratch run of the top testbench with a job of its own, which
  is not one of the bench's 12 runs.
- Crosstalk, current density and antennas are unchecked, and the SRAM views are typical-only.
