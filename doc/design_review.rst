Chard-CCU design review
=======================

The plan was reviewed before design work, against the requirements alone, by working concrete cases
through it and recomputing its budgets. A second review of the plan added S1 to S6. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hooks on root 900 a cycle apart both read 900 from the SRAM before the first write lands, both
       succeed, and one join is lost.
     - serious
     - The bank compares each new request's row with every hook in its read or compare stage and with
       the pending write, and stalls or forwards on a match.
     - bank pipeline model (``make model``); bench ``+test=hooks`` (stars whose hub hooks from every lane)
   * - R2
     - The last link of Filter goes to an idle lane; the sequencer sees every lane idle before the job
       arrives and starts the final compress.
     - serious
     - Phases end on sent and retired counts per lane, phase echoes and an empty crossbar.
     - crossbar protocol model; bench ``+test=hooks`` (last pass-2 job to an idle lane)
   * - R3
     - Nothing marks the end of a pass, so the filter never leaves its phase.
     - serious
     - The START packet carries each pass's beat count, and a partly filled last beat is padded with
       out-of-tile edges.
     - every bench run; ``+test=random`` (partly filled last beats)
   * - R4
     - A first neighbour outside the tile makes pass 2 count the third entry as a first-two entry and
       drop it.
     - serious
     - First-two entries are counted on the list as sent, before the out-of-tile drop.
     - bench ``+test=random`` (first or second neighbour outside the tile)
   * - R5
     - A ready that crosses two registers lets the crossbar overwrite a full input register, and a find
       is lost.
     - serious
     - Credit flow control on the job, request and response ports, with buffers as deep as the credits.
     - crossbar protocol model; bench ``+test=random`` (back-pressure on every port)
   * - R6
     - Every find ends by reading the dominant root's row, so one bank limits Compress.
     - serious
     - A root cache of eight entries per lane, cleared at each phase command.
     - reference model's cycle table; bench ``+test=workload``
   * - R7
     - The cycle budget sits at the latency floor and misses 30,000 at the low end of the parameter.
     - serious
     - The reference model counts the phases on the workload graph and the specification states the
       smallest parameter that meets the requirement.
     - bench ``+test=workload`` (``FIGURE workload_cycles``, 25,441); reference model's cycle table
   * - R8
     - A clock gate holds a waiting context closed through the synchronous reset, and it still waits
       after reset.
     - serious
     - Every clock gate opens while its domain's reset is asserted.
     - bench ``+test=reset_core`` (reset in Sample and Compress under load); ``make check-reset-x``
   * - R9
     - After a fabric reset alone the decoder takes payload as a header and misframes every later
       packet.
     - serious
     - Packets are framed by a last flag, decoders abort on either reset, malformed packets are dropped
       and counted.
     - bench ``+test=packets``, ``+test=reset_fab``, ``+test=reset_core``
   * - R10
     - A ready from synchronously reset registers stays high for one edge after reset asserts, and a beat
       is lost.
     - serious
     - Superseded by S4: each port closes on its own clock, and the logic behind it enters reset one
       cycle later, so no beat is taken while the logic is in reset.
     - bench ``+test=reset_both`` (swept over each cycle of a transfer), output-stability checks in every run
   * - R11
     - Cells in the 10 um channels and strips under 14 um get no taps.
     - serious
     - Hard placement blockages over every channel and narrow strip.
     - ``make check-floorplan-lane`` in CI; early sign-off of the placed partition
   * - R12
     - The 595 ps insertion cap is missed with RVT clock buffers and the platform's clock-wire
       resistance.
     - serious
     - LVT first in synthesis and clock wires estimated on M5 at both levels.
     - ``scripts/clock_insertion.tcl`` at SS and FF
   * - R13
     - Point bump sources at 50 um give 2.7% drop against the top's 2% share.
     - minor
     - Each bump is given as several points across its pad.
     - the top's ``ir`` check
   * - R14
     - Hold buffers at the SRAM pins are missing from the cell estimates and the halos.
     - minor
     - A 5 um halo on each macro's pin side; hold buffers counted in the placed cells.
     - placed cell counts in the run table
   * - R15
     - 52% utilization assumed 2 um halos; a 10 um halo makes it 66%.
     - minor
     - Halos stated (5 um pin side, 2 um elsewhere, none flush with the core edge), outline from the
       first synthesis.
     - utilization script
   * - S1
     - A late path-halving write lands after the owner's compress write and raises parent[3] from 0
       to 1.
     - serious
     - No path halving; every non-hook write is lower-only, under the same interlock as hooks.
     - bank pipeline model (lower-only write racing a hook); bench ``+test=random`` and ``+test=hooks``
   * - S2
     - The last beat's edge is still in staging or its lookup when every end condition of Filter is
       true.
     - serious
     - A link phase ends only after every taken edge is counted dropped or dispatched.
     - crossbar protocol model (front end not drained); bench ``+test=hooks``
   * - S3
     - A ``clk_fab`` tree of 150 ps against neighbours balanced to 595 ps fails hold on ``fab_out`` by
       over 300 ps.
     - serious
     - ``clk_fab`` is built to the same insertion target, with lower and upper bounds checked on both
       clocks.
     - ``scripts/clock_insertion.tcl`` (lower and upper bounds on both clocks)
   * - S4
     - A core reset alone drops ``fab_in_ready`` asynchronously to a running ``clk_fab``.
     - serious
     - Ports close on their own clock from synchronized resets; the logic reset follows one cycle
       later.
     - bench ``+test=reset_core`` and ``+test=reset_fab`` with the output-stability checks
   * - S5
     - After a core reset alone, the decoder cannot tell a cut packet's tail from a new START.
     - serious
     - Packet-open bits on the ``clk_fab`` side, cleared only by ``rst_fab_n``; an ABORT beat closes a
       cut output packet.
     - bench ``+test=reset_core`` (open input packet, cut STATUS reply, idle neighbour)
   * - S6
     - The dominant root is hooked during Filter, and a lane that still stops on it in the final
       compress gives a stale label.
     - serious
     - Lanes take the dominant root as a known root in Filter only.
     - bench ``+test=hooks`` (dominant root hooked under a smaller root in Filter)
