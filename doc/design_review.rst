Chard-CCU design review
=======================

The plan was reviewed before design work, against the requirements alone, by working concrete cases
through it and recomputing its budgets. A second review of the plan added S1 to S6. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that covers it.
A third review, of the clock tree, scan and floorplan sections as changed for release 1.3, added T1
to T6. A fourth, of the clock gates that synthesis adds at the top and of the top's RVT registers,
added C1 to C6. A fifth, of the floorplan, clock tree and power grid sections as changed for the
compact outline of release 1.4, added F1 to F7. A sixth, of the clock tree and repair margins as
changed to bring the top's own power under its target, added G1 to G6. A seventh, of the histogram
sample count of release 1.5 and of its functional ECO (the requirements, the changed interface and
specification sections, the RTL patch and the ECO plan), added E1 to E7. An eighth, of the DONE order
of release 1.7 (the changed packet rules and the encoder and sequencer RTL), worked resets, a full
output FIFO and STARTs around a job's end through the change. D1 is the fault that the change mends,
and D2 the one case that the review found.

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
   * - T1
     - The stated rule puts a lockup latch wherever the entered group's latest clock at FF is over
       15 ps after the left group's earliest. The tree of ``ccu_lane`` in release 1.2 reads 68.7 to
       88.0 ps early and 81.9 to 104.6 ps late at FF, so hops of up to 36 ps occur and the partition
       gets latches, which its sign-off configuration does not allow, so ``structure`` fails. The flow
       instead places a latch only where the scan input's hold slack is below -25 ps, which no
       endpoint of the partition reached in release 1.2 (-16.4 ps at FF before repair). The plan and
       the flow then build different netlists, and a latch allowance that matches nothing fails as
       well. The integration notes still count 32 latches.
     - moderate
     - One rule, stated once and run by the flow: a latch only where a hop between groups misses hold
       at FF by more than 25 ps on the built tree. The partition takes none, and its clock tree stage
       stops if one would be needed. The integration notes give the latch count of the final
       netlists.
     - order report of the clock tree stage (no latch between groups at either level); sign-off
       ``structure`` and the scan shift check on the release 1.3 netlists
   * - T2
     - The strips fix each chain's registers and length but not its end, because the nearest-first
       walk starts at the scan input and stops where its last group lies. In ``ccu_lane`` (49.68 x
       105.84 um, scan pins on the south edge) a strip is about 6 um wide and runs the full height,
       so the last register can stand about 100 um from ``scan_out``. That wire hangs on the
       register's only output, which also drives its logic.
     - minor
     - The group nearest the chain's end is walked last, and the order report gives the wire from the
       last register to the chain's end.
     - order report of the clock tree stage at both levels; setup at SS in the release 1.3 sign-off
   * - T3
     - After routing the margins are 3 ps (``ccu_lane``) and 2 ps (``ccu_top``), set from a spread of
       0.1 ps that compares extraction with extraction. The cells that the route repair and the ECO
       add are sized on estimated wires, whose error the same table gives as up to 4.2 and 6.7 ps
       (p99, global route), and after the ECO's reroute nothing repairs again or fails the stage. A
       top endpoint mended to +2 ps can reach sign-off at about -4.7 ps. Release 1.2 already read FF
       hold worse at sign-off than in the flow, 15.52 against 16.15 ps on ``ccu_lane`` (lane-17
       against the flow's final report), six times the stated spread. The flow also times no TT
       corner, which sign-off checks.
     - serious
     - The routed margins are raised to 6 ps (partition) and 5 ps (top) to cover flat timing and to
       keep the partition within 10 ps of release 1.2, SS keeps a floor of its own, and the gap
       between the flow's last timing and sign-off's is recorded for each release.
     - sign-off hold at SS and FF in both modes at both levels against the flow's final report
       (release 1.3 record)
   * - T4
     - The routed margin also carries what flat timing reads worse than each level alone, as read on
       release 1.2 (2.5 ps for the partition's registers, 0.6 ps at the top). That reading belongs to
       release 1.2's trees, which this change rebuilds (trees built without timing, latches hung on
       leaves after the tree), and no rule bounds it. The partition times its inputs from its own
       mean arrival, while flat they are launched by top registers, and the flat spread of
       ``clk_core`` at FF was 33.4 ps in release 1.2. A partition input mended to +3 ps alone, whose
       top launching register sits 5 ps further ahead of the partition's mean than in release 1.2,
       reads about -2 ps flat. With the 0.6 ps sign-off gap of T3, 3 ps does not cover even release
       1.2's own 2.5 ps.
     - moderate
     - The flat allowance is measured again on the rebuilt trees, and flat timing stays a check of its
       own on every release.
     - ``make check-flat-timing`` on the release 1.3 layouts
   * - T5
     - With the crosstalk cures off and the routed hold margins at 2 and 3 ps, nothing allows for
       coupling. Coupling is 57% of the extracted wire capacitance in ``ccu_lane`` and 49% at the top
       (sign-off parasitics at SS, lane-17 and top-26), and timing grounds it at full value. A hold
       path whose neighbours switch with it is faster by a share of that capacitance, and at FF the
       scan flop's clock-to-output alone moves about 3.4 ps per fF, so one fF of coupling on a scan
       hop uses the whole margin. Even with the cures on, the layout tool's repair on the routed top
       of release 1.2 named 1,438 pins into or over blocks whose edges switching neighbours may push
       past 113 ps. The plan says that crosstalk is not analysed only under the floorplan, not in the
       margin derivation, nor in the integration notes that hand the timing model and constraints on,
       nor in the README.
     - moderate
     - The ECO stage times hold at FF a second time with the extracted couplings taken out and repairs
       it to 0 ps or more. The plan, the integration notes and the README state that crosstalk is not
       analysed.
     - the ECO stage's report (scene ``ff_quiet``) at both levels in release 1.3
   * - T6
     - The need of about 60 ps at SS is the top's alone. The derate spread is 10% of the mean
       arrival, so with the 10 ps uncertainty an input needs about 61 ps at the top's 510 ps but
       23 ps at the partition's 130 ps (sign-off means at SS in release 1.2), each plus the capturing
       register's hold time. Nor does SS size these cells. They are about twice as slow at SS as at
       FF, while the need falls only to about 40 ps at the top at FF, so FF binds. In release 1.2
       ``fab_in_data[63]`` had 61.8 ps of hold slack at SS and 21.1 ps at FF, and ``xreq_out_credit``
       in the partition 63.1 and 18.8 ps.
     - minor
     - The need is stated per level at FF and SS, with FF sizing the cells.
     - sign-off hold at FF on the input ports of both levels
   * - C1
     - The added gates put one more cell into the clock path of 927 registers, and the whole tree is
       balanced later. The latest ``clk_core`` sink at SS, a staging RAM's write clock, moves from
       573.2 to 585.8 ps, 9.2 ps under the 595 ps limit, while the clock tree section still gives the
       plan's 45 ps. A later rebuild whose tree lands 10 ps later fails the limit.
     - minor
     - The clock tree section gives the measured latest arrival and its margin. The margin is thin,
       and the README lists it.
     - ``make check-insertion`` at SS and FF in every ``make signoff``
   * - C2
     - The ``clk_fab`` port registers move from 505 to 509 ps to 522 to 528 ps at SS, because the
       fabric output word is now behind added gates. A fabric neighbour balanced to the published
       figure sees 17 to 20 ps of skew at the boundary that nothing accounts for.
     - minor
     - The integration notes give the new latencies, insertion and power of the rebuilt release.
     - ``make check-insertion`` (port registers), the hand-off SDC check, the integration notes
   * - C3
     - The specification says that the top's registers are RVT, but repair leaves 315 of them in LVT,
       and clock gates end in every Vt. The list of gated words and the cell counts were incomplete.
     - minor
     - Synthesis maps the top's registers to RVT, and repair may change the Vt of registers and gates.
       The counts and the list follow sign-off's figures.
     - cell check of the final netlist; sign-off ``size``
   * - C4
     - The four-state reset check simulates the RTL, where the added gates do not exist, so it cannot
       show a gate that stays shut through a synchronous reset (R8).
     - minor
     - The specification states that for the added gates the cover of R8 is the equivalence of the
       netlist with the RTL and the testbench on the netlist. Every gated word that resets has its
       reset in the gate's enable in the release netlist.
     - sign-off ``rtl``, ``equiv`` and ``gatesim`` at the top
   * - C5
     - The scan swap joins the test enable of every gate that is not on ``scan_en``, whatever put it
       there, and counts nothing. An RTL gate with a test enable tied on purpose would be moved
       without notice.
     - minor
     - Not changed. Every RTL gate takes ``scan_en`` through ``ccu_clock_gate``, and the swap's log
       gives the count, 140, which equals the gates that synthesis reports.
     - floorplan stage log; the scan shift check at the top
   * - C6
     - The change to the synthesis script came with make, flow and document changes, where tool
       commands are kept in commits of their own.
     - minor
     - The synthesis script and its notes land in a commit of their own.
     - the commit history
   * - F1
     - The floorplan section derives the partition's width from 52% but never states its cell area.
       Against the plan's estimate of 24,000 cells the 2,716 um2 of rows at 52% would hold
       0.059 um2 a cell, a fifth of what the top's cells take, so the partition would start far over
       52%.
     - serious
     - The outline table gives the partition's synthesized cell area, 1,414 um2 at 52.1%, and the
       width is derived from it. The 24,000 cells were the plan's estimate, and synthesis gives
       about 10,000 (Planned and measured size).
     - the floorplan check of ``ccu_lane`` in CI (utilization at the floorplan)
   * - F2
     - The bump pattern as stated puts every VSS bump half a bump pitch over, 21.6 um, which is four
       strap pitches and so lands on a VDD strap. The outer pads would also overhang the die, and a
       16 um pad drawn on M9 would short the other rail's straps 2.7 um away.
     - moderate
     - The section says how ``scripts/bump_sources.py`` places the pads: each VSS row on the VSS
       strap nearest half a pitch over (18.9 um from the VDD column), pads in the bump layer above
       M9 joined only to the strap of their own net. The west column of VDD pads overhangs the die by
       3.3 um, as in release 1.3, with every feed point on the strap. Not changed.
     - ``make check-bumps``; sign-off ``ir``
   * - F3
     - Top nets that cross the row of partitions cannot be buffered over it, because the channels
       are blocked and the partitions hold no top cell. A fabric port at the north-east that talks
       to logic in the south-west would run over 220 um unbuffered.
     - moderate
     - The fabric's ``clk_core`` side stays in the east region and the band, and repair buffers every
       wire over 100 um in the rows it passes. Sign-off's slew and capacitance checks cover what
       remains.
     - sign-off ``electrical`` at the top
   * - F4
     - The pin capacity counts 1.0 um lost per 5.4 um strap pitch, but "within 0.4 um of a strap
       pair" of 0.312 um loses 1.1 um, and the top's M5 straps are not stated anywhere.
     - minor
     - The exclusion is stated as the flow makes it (0.4 um before to 0.6 um after each pair, 1.0 um
       in all), and the power grid section gives the top's M5 straps. Every edge keeps more than
       twice its pins.
     - the floorplan check (pin sides), the pin placer's log
   * - F5
     - The farthest top register is placed at the north-west corner, where the rows are closed. The
       farthest ``clk_core`` sinks are in the north-east.
     - minor
     - The clock spine paragraph names the farthest ``clk_core`` registers as measured, in the east
       region, about 225 um from the port.
     - ``make check-insertion``
   * - F6
     - The 0.108 um grid keeps the partitions on the top's M3 tracks only. M5 pins would miss the
       top's tracks by 0.012 or 0.024 um.
     - minor
     - The section states that the partition's ports are M3 pins.
     - the router's count at the top
   * - F7
     - The band is sized on the cell area at the floorplan. Routing adds about 12%, which takes the
       band over its 40% design point, and the next row step would break the 44,000 um2 allowance.
     - minor
     - The section gives the growth and says that the east region's rows take the spill. The
       routed layout is judged by its overflow and timing.
     - global-route overflow and the run record of the outline
   * - G1
     - The latest sink of 579.7 ps can be read as a midway arrival, which with the 5% late derate
       would stand at 608.7 ps, over the 595 ps limit.
     - minor
     - The clock tree section says that the figure is read late with the derates. The highest
       midway arrival is 545.1 ps.
     - ``make check-insertion``
   * - G2
     - The scene at FF that raises the setup uncertainty of ``clk_fab`` also bounds hold repair,
       which adds no cell that breaks setup in any scene, so hold on the ``fab_out_ready`` paths could
       be left short.
     - moderate
     - No change. Hold at FF is read by sign-off and flat on the final layout, and the scenes are
       never written into a hand-off SDC.
     - sign-off ``timing``, ``make check-flat-timing``, ``make check-handoff-sdc``
   * - G3
     - A ``clk_core`` port register at 511.4 ps midway stands 83.6 ps from the neighbours at 595 ps,
       closer to the 100 ps skew than in release 1.3.
     - minor
     - No change. The lower bound of 495 ps at the port registers is the rule of release 1.3 and
       holds by 16.4 ps.
     - ``make check-insertion``
   * - G4
     - A 34 ps edge is within the 45 ps slew limit, so it does not by itself call for a larger
       buffer at the end of the delay chain.
     - minor
     - The clock tree section gives the reason as delay: the BUFx4 took 36.5 ps into the root, and
       the BUFx8 and the root together take about 10 ps less.
     - the tree stage's log
   * - G5
     - The hold figures of the repair margins come from top-44, before the leaves grew and the
       ``clk_core`` tree spread about 60 ps above its mean.
     - minor
     - The run record gives the hold buffers of the layout, 2,190 against 2,095 in release 1.4's first
       build, and sign-off and flat hold at both corners.
     - ``runs/top_compact_outline.rst``, sign-off ``timing``
   * - G6
     - The insertion targets are set at SS alone, and no figure at FF is given.
     - minor
     - The clock tree section gives the latest sink and the skew at FF as well.
     - ``make check-insertion`` at both corners
   * - E1
     - The testbench patch that the ECO plan names did not exist, so bench, coverage and mutants ran
       the release 1.4 testbench, which always sends 0 in the new field. A START of 1,024 samples
       rejected, or the constant 1,023 left in the count compare, would pass.
     - major
     - ``eco/hist_samples_tb.patch`` adds jobs at ``HIST_SAMPLES`` 1, a small count on a small tile,
       1,024 and 0 to the existing runs, and a START at 1,025 that must be rejected. make applies the
       patch to the copy that the ECO's sign-off reads.
     - sign-off ``bench`` and ``mutants`` of ``ccu_top_eco``, CI step ``function-eco``
   * - E2
     - The latest ``clk_core`` sink stood at 590.1 ps at SS, over the ECO's 585 ps, because
       ``hist_last[3]`` was placed at its logic, away from the registers of the gate whose leaf it
       joined.
     - major
     - Each new register is placed among the registers of the clock net that it joins. The latest
       sink is 579.7 ps again, that of release 1.4, and no hold buffer was needed on the new paths.
     - ``make check-insertion``
   * - E3
     - The specification still gave 1,024 samples and a histogram phase of 2,062 cycles, and no
       document gave the phase time as a function of the count.
     - major
     - The phase table, the phase times and the known limits follow the count, and the interface
       document gives the phase time once.
     - the testbench's check of the histogram phase at ``HIST_SAMPLES`` 1
   * - E4
     - The requirements fix 1,024 sampled parents, and nothing in them asks for a count chosen by the
       host.
     - minor
     - The specification states that 0 and 1,024 give the required histogram, and that smaller counts
       are the host's choice beyond it.
     - none, a statement of scope
   * - E5
     - The committed hand-off views were those of release 1.4, and the ECO's sign-off compared them
       with a stale hand-off folder.
     - minor
     - The hand-off views are built from the ECO's layout and committed. The partition's views and the
       top's LEF are unchanged.
     - sign-off ``rebuilt`` of ``ccu_top_eco``
   * - E6
     - The patch procedures were not a prerequisite of the patch stage, and the ``[frozen]``
       exceptions name gates of one synthesis.
     - minor
     - ``flow/eco/patch.tcl`` is a prerequisite. The exceptions stay by name, as the stage's report
       lists them. An unlisted removal fails ``frozen``, and so does a listed name that matches
       nothing.
     - sign-off ``frozen``
   * - E7
     - ``start_oversize`` could take any free-running ``clk_core`` leaf, including one whose latency is
       set for a port.
     - minor
     - A new register takes a leaf from the registers of its own unit. ``start_oversize`` sits on the
       leaf of ``start_valid``.
     - the patch stage's log
   * - D1
     - A job ends while the previous job's DONE waits behind three STATUS replies with
       ``fab_out_ready`` low. The second end overwrites the waiting values and merges its request,
       so one DONE leaves with the second job's values and the other is lost.
     - serious
     - A job stays in Output after its last label beat, with its counters held, until the pending
       DONE has entered the output FIFO, and a START in that time is rejected. The encoder asserts
       that no job ends while a DONE is pending.
     - bench ``+test=hooks`` at both seeds (DONEs held behind three and two replies); assertion
       ``done_never_overwritten``
   * - D2
     - The output FIFO holds the previous job's DONE and the next job's DONE has begun when
       ``rst_fab_n`` asserts. The first DONE is lost with the FIFO and the second is sent again.
     - minor
     - None. The interface states that a fabric reset loses the DONEs in the output FIFO, which the
       mend leaves as it was, and an idle STATUS still shows the last job's values.
     - a scratch bench case of the review, not among the bench's runs
