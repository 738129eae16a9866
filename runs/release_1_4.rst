Release 1.4: lane-32 and top-65
===============================

``make signoff`` ran from a clean clone of commit 1bfba19 with an empty build folder, on
2026-12-24, in 44 minutes. It synthesized and laid out both levels through the ECO stage
to GDS, built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run ``lane-32``) and then
on ``ccu_top`` (run ``top-65``), and ran the project's own checks. The RTL, testbenches,
constraints, modes, port budgets and limits are those of release 1.3. The top has the compact
outline of ``runs/top_compact_outline.rst``, and the partition the layout of release 1.3. The final
DEFs of both levels are byte for byte those of the recorded runs ``lane-29`` and ``top-60`` and of the
first build below, and every sign-off figure but the bench's run time is the same::

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top fails its listed mutant draw alone, as in release 1.3, and ``levels``, ``record``,
``rebuilt`` and ``lock`` pass at both levels. ``make signoff`` ended with status 1 from that verdict
alone: every own check passed, the scan shift check through all chains, flat timing, insertion,
cell lists, floorplan, bumps, hand-off SDC and timing, the power classes and the worst-path listing
with their tests among them.

A first build of commit 10cdc49 (runs ``lane-30`` and ``top-61``) gave the same layouts and
verdicts, but ``make report-worst-paths`` stopped on the top's shift setup report at FF: a path from
a partition's ``scan_out`` into a lockup latch is followed by the timer's time borrowing lines, which
the listing did not read. Commit 1bfba19 reads them, refuses any other line in that block, and adds
that case to ``make test-worst-paths``. It changes nothing that the layouts read.

Before and after
----------------

=========================================  ================  ================  ================  ================
Figure                                     lane 1.3          lane 1.4          top 1.3           top 1.4
=========================================  ================  ================  ================  ================
placed cells                               9,984             9,984             24,616            24,668
hold buffers                               516               516               2,158             2,095
repair buffers                             283               283               2,171             2,127
clock gates                                36                36                249               249
clock tree and delay chain cells           63                63                380               553
cell area (um2)                            1,542.0           1,542.0           4,458.7           4,535.9
die (um)                                   48.384 x 105.84   48.384 x 105.84   336.96 x 168.48   293.76 x 146.88
die area (um2)                             5,121             5,121             56,772            43,147
power at TT, workload (mW)                 16.22             16.22             93.94             94.21
own power (mW)                             16.22             16.22             29.08             29.34
setup at SS, func / shift (ps)             +175.2 / +5,200   +175.2 / +5,200   +125.4 / +674.4   +158.6 / +651.4
setup at FF, func / shift (ps)             +446.5 / +5,434   +446.5 / +5,434   +313.0 / +840.9   +311.6 / +832.7
hold at SS, both modes (ps)                +36.4             +36.4             +31.2             +30.5
hold at FF, both modes (ps)                +7.4              +7.4              +4.0              +4.5
clock latency / skew, sign-off (ps)        154 / 21          154 / 21          529 / 74          534 / 96
IR drop, VDD / VSS                         0.15% / 0.15%     0.15% / 0.15%     1.44% / 1.53%     1.33% / 1.53%
mutants, all / control                     27/30, 19/20      27/30, 19/20      25/30, 19/20      25/30, 19/20
bench runs (``rtl_simulation_s``)          4.5 s             4.8 s             16.6 s            24.2 s
DRC, LVS, router's own count               clean, clean, 0   clean, clean, 0   clean, clean, 0   clean, clean, 0
=========================================  ================  ================  ================  ================

The figures are sign-off's (``report.json`` of each run) and, for the cell classes,
``scripts/cell_classes.py`` on the final DEF. The top's own power is its sign-off power less four
times the partition's 16.216 mW. Sign-off's skew figure of the top rose from 74.1 to 95.7 ps;
flat across the levels, ``make check-insertion`` reads 75.1 ps at SS and 51.4 ps at FF for
``clk_core`` and 9.6 and 7.6 ps for ``clk_fab``.

Flat across the levels, with the hand-off SDC (``make check-flat-timing``), func setup is +158.1 ps
at SS and +318.3 ps at FF (release 1.3: +123.2 and +322.2), hold +30.6 and +4.6 ps (+31.9 and
+3.5), shift setup +815.0 and +917.5 ps (+780.9 and +893.5) and shift hold +32.3 and +6.9 ps (+32.2
and +6.9). ``make check-insertion`` reads ``clk_core``'s latest sink at 576.4 ps at SS
(``u_sequencer.retired[5]``) and 338.7 ps at FF (the histogram table's clock pin), against 585.8 and
338.0 ps, and ``clk_fab``'s at 571.8 and 329.9 ps. Port registers stand at 504.2 to 523.0 ps midway
at SS for ``clk_core`` and 528.4 to 537.8 ps for ``clk_fab``, above the 495 ps bound. The scan shift
check passed 8 chains of 214 or 215 flops in the partition and 9 at the top (1,694 to 1,698 flops,
676 on ``clk_fab``). The cell check found no off-list cell in the 16 netlists, with SLVT at most
4.4% in the partition (placement) and 3.8% at the top (clock tree stage), 1.0% and 2.2% final.

Targets of the outline
----------------------

==========================================  ============  ===============  ===============  ======
Figure                                      Release 1.3   Target           Release 1.4      Met
==========================================  ============  ===============  ===============  ======
``ccu_top`` die area, 2:1                   56,772 um2    at most 44,000   43,147 um2       yes
``ccu_lane`` die area at 52%                5,121 um2     at most 5,260    5,121 um2        yes
latest ``clk_core`` sink at SS, flat        585.8 ps      at most 585      576.4 ps         yes
``ccu_top`` own power, TT workload          29.08 mW      at most 29.08    29.34 mW         **no**
``ccu_lane`` power, TT workload             16.22 mW      at most 16.38    16.22 mW         yes
``ccu_top`` placed cells                    24,616        at most 25,108   24,668           yes
``ccu_lane`` placed cells                   9,984         at most 10,183   9,984            yes
==========================================  ============  ===============  ===============  ======

The top's own power is 0.26 mW, 0.9%, over its target. Of the class table below, the clock tree and
the clock gates account for 0.36 mW more than in release 1.3: the compact rows leave the tree
builder room for the leaf buffers that it aims for, 436 where release 1.3 had 299, and it sizes 64
of the 249 clock gates to SLVT ICGx8DC, against 33. The fabric inputs' port buffers add 0.06 mW for
the 80 um from the north-edge pins to their registers. Six attempts on these causes are recorded in
``runs/top_compact_outline.rst`` (``top-56`` to ``top-58`` and ``top-62`` to ``top-64``): the ones
that came under the target (29.01 and 29.02 mW) broke the 585 ps insertion target or the cell
count. The figure stays open in ``signoff/pending`` under ``outline:top_own_power``, so the pending
list holds two rows where release 1.3 had one.

Of the bars on what may not get worse, one is missed. The top's shift setup at SS fell from +674.4 to
+651.4 ps, 23.0 ps, where 10 ps were allowed. The figure is set by the 1.0 ns bound on a fabric
FIFO crossing, from ``u_out_fifo.g_word[1].word[64]`` through six cells to ``fab_out_last``,
whose data path took 332.8 ps against 306.8 ps; the same path set it in release 1.3. The repair aims at
115 ps of setup and leaves a path with 651 ps to spare as it was placed and sized. Every other
setup and hold figure at SS and FF, at sign-off and flat, is within 10 ps of release 1.3 or better;
the closest are shift setup at FF (-8.2 ps), flat func setup at FF (-3.9 ps) and the top's func
setup at FF (-1.4 ps). Skew stays under 100 ps and drop under each level's limit.

Power by class (``make report-power-classes``, mW):

==========================  ========  ========  ========  ========
Class                       lane 1.3  lane 1.4  top 1.3   top 1.4
==========================  ========  ========  ========  ========
registers                   1.044     1.044     2.089     2.086
clock gates                 0.050     0.050     0.213     0.289
clock tree, delay chain     0.560     0.560     1.767     2.058
logic                       0.465     0.465     0.272     0.340
repair buffers              0.095     0.095     0.337     0.135
port buffers                0.038     0.038     0.056     0.117
hold buffers                0.032     0.032     0.234     0.206
SRAMs (Liberty)             9.132     9.132     18.087    18.086
==========================  ========  ========  ========  ========

Findings of the release 1.3 review
----------------------------------

- ``fab_out_data`` untimed in the stand-alone shift read. ``make test-clock-gate-case`` reads one
  ICG and one flop as the hand-off is read: with the test enable held at 1 the open timer disables
  the gate's unconditional CLK to GCLK arc and passes only the falling edge, although the cell
  passes both. The cause is the timer, so the exclusion stays, with that case cited, and the
  integration notes give the registers that a stand-alone read of the shift SDC leaves without a
  rising edge: 6,236 of 7,462 clock pins at the top and 1,032 of 1,723 in the partition. The same
  cause stops ``make report-ports`` on the scan inputs in shift mode (below).
- Worst paths. ``make report-worst-paths`` lists the three worst setup and hold paths of each mode
  at SS and FF at both levels, with their three largest stage delays and the clock arrival at both
  ends. The listing of this build is at the end of this record.

Timing views
------------

Each level's Liberty views are written in a session of their own for each corner, from an SDC
without driving cells, so that the fast view keeps the fast delays. In the committed views the
first entry of the partition's first clock-to-output table reads 240.6 ps at SS and 134.8 ps at
FF.

Port slack
----------

``make report-ports`` ran on the layouts of this release, read flat with the project's constraints
(estimates, as in ``runs/top_ports.rst``)::

   PORT clk_core edge ss: 261 registers, early 473.1 to 488.5, late 535.3 to 556.2, midway 504.2 to 522.4, mean midway 516.7 ps
   PORT clk_core edge ff: 261 registers, early 273.2 to 285.4, late 308.3 to 324.0, midway 290.8 to 304.7, mean midway 299.3 ps
   PORT clk_core label ss: 1045 registers, early 472.9 to 487.7, late 542.6 to 558.4, midway 507.7 to 523.0, mean midway 513.3 ps
   PORT clk_core label ff: 1045 registers, early 272.6 to 280.8, late 311.2 to 319.9, midway 291.9 to 300.3, mean midway 296.5 ps
   PORT clk_fab fabric ss: 137 registers, early 495.7 to 504.3, late 561.1 to 571.8, midway 528.4 to 537.8, mean midway 533.4 ps
   PORT clk_fab fabric ff: 137 registers, early 285.2 to 290.9, late 321.8 to 328.9, midway 303.5 to 309.9, mean midway 306.5 ps
   SLACK func label ff hold in: 4.1 ps (label_ready to u_label_out.room$_DFF_P_)
   SLACK shift label ff hold in: 3.6 ps (label_ready to u_label_out.room$_DFF_P_)
   Error: port_slack.tcl, 33 no path for -scene ss -path_delay max -from {...}

=========  ==========  ============  ============  ============  ============
Mode       Interface   setup SS in   setup SS out  hold FF in    hold FF out
=========  ==========  ============  ============  ============  ============
func       edge        291.9         335.1         10.6          70.8
func       label       181.0         191.9         4.1           74.9
func       fabric      158.1         212.1         11.2          67.8
func       scan        314.5         no path       10.4          no path
shift      edge        5286.0        5316.1        18.3          71.3
shift      label       5300.1        5319.3        3.6           75.4
shift      fabric      5341.7        5388.5        8.0           71.1
shift      scan        not read      not read      not read      not read
=========  ==========  ============  ============  ============  ============

The shift reading stopped on the scan inputs: their first flops now sit behind clock gates whose test
enable shift holds at 1, and the open timer passes those gates no rising edge (``make
test-clock-gate-case``), so it finds no path from ``scan_in``. Sign-off times the same paths, and
the top's shift setup and hold pass there. The input hold of ``label_ready`` at FF fell from 7.9 to
4.1 ps (func) and from 7.3 to 3.6 ps (shift), within the 10 ps allowed.

Changes at the chip's edge
--------------------------

The top's outline is 293.76 x 146.88 um. Its pins keep their names, edges and layers at new
positions: the fabric pins and ``clk_fab`` stand on the north edge over the east region, and the
rest moved along their edges. The bump pattern has 28 VDD and 21 VSS pads, and the hand-off views
were rebuilt from the new layout (``make handoff-views``); the partition's views are unchanged
(Chard-CCU integration, Changes in release 1.4).

Not checked
-----------

- Crosstalk is not analysed, as in release 1.3. Setup with couplings that switch against a path is
  not bounded.
- Current density is not checked, the kit has no antenna rules, and the SRAM views are typical-only,
  so corner timing, power and drop are estimates.
- The shift slack at the scan ports was not read flat (above).
- The top's mutant survivors and the partition bench's gaps are as in release 1.2
  (``runs/release_1_2.rst``).

Worst paths
-----------

``make report-worst-paths`` on this build, from the timing reports of ``lane-32`` and ``top-65``
(generated by ``scripts/worst_paths.py``)::

   run build/signoff/ccu_lane
   func setup at SS, from timing/func/SS/setup.rpt (5 paths: clk_core 5)
     1. +175.2 ps  clk_core  xrsp_in_q_tag[2] to g_context[4].u_context.kept[10], depth 19
            98.9 ps  xrsp_in_q_tag[2]/QN (SDFHx2_ASAP7_75t_L)
            97.5 ps  _10416_/Y (AND3x2_ASAP7_75t_R)
            73.0 ps  remap546/Y (AND2x2_ASAP7_75t_R)
          skew -22.0 ps (launch clock 165.6 ps, capture clock 143.6 ps, CRPR +5.9 ps)
     2. +175.4 ps  clk_core  xrsp_in_q_tag[2] to g_context[4].u_context.kept[2], depth 19
            98.9 ps  xrsp_in_q_tag[2]/QN (SDFHx2_ASAP7_75t_L)
            97.5 ps  _10416_/Y (AND3x2_ASAP7_75t_R)
            73.0 ps  remap546/Y (AND2x2_ASAP7_75t_R)
          skew -21.8 ps (launch clock 165.6 ps, capture clock 143.8 ps, CRPR +5.9 ps)
     3. +175.7 ps  clk_core  xrsp_in_q_tag[2] to g_context[4].u_context.kept[7], depth 19
            98.9 ps  xrsp_in_q_tag[2]/QN (SDFHx2_ASAP7_75t_L)
            97.5 ps  _10416_/Y (AND3x2_ASAP7_75t_R)
            73.0 ps  remap546/Y (AND2x2_ASAP7_75t_R)
          skew -21.9 ps (launch clock 165.6 ps, capture clock 143.7 ps, CRPR +5.9 ps)
   func setup at FF, from timing/func/FF/setup.rpt (5 paths: clk_core 5)
     1. +446.5 ps  clk_core  rst_n to g_bank[1].u_bank.pending_data[0], depth 10
            40.1 ps  load_slew424/Y (BUFx12f_ASAP7_75t_R)
            38.2 ps  remap638/Y (OR2x2_ASAP7_75t_R)
            34.1 ps  _14049_/Y (INVx1_ASAP7_75t_SL)
          skew -11.7 ps (launch clock 99.8 ps at the input delay's reference, capture clock 88.1 ps, CRPR +0.0 ps)
     2. +447.1 ps  clk_core  rst_n to g_bank[1].u_bank.pending_data[6], depth 10
            40.1 ps  load_slew424/Y (BUFx12f_ASAP7_75t_R)
            38.2 ps  remap638/Y (OR2x2_ASAP7_75t_R)
            34.1 ps  _14049_/Y (INVx1_ASAP7_75t_SL)
          skew -11.8 ps (launch clock 99.8 ps at the input delay's reference, capture clock 88.0 ps, CRPR +0.0 ps)
     3. +447.1 ps  clk_core  rst_n to g_bank[1].u_bank.pending_data[1], depth 10
            40.6 ps  load_slew424/Y (BUFx12f_ASAP7_75t_R)
            38.0 ps  remap638/Y (OR2x2_ASAP7_75t_R)
            37.0 ps  _14049_/Y (INVx1_ASAP7_75t_SL)
          skew -12.0 ps (launch clock 99.8 ps at the input delay's reference, capture clock 87.8 ps, CRPR +0.0 ps)
   func hold at SS, from timing/func/SS/hold.rpt (5 paths: clk_core 5)
     1. +36.4 ps  clk_core  g_context[8].u_context.second[8] to g_context[10].u_context.step[1]/SI, depth 0
            73.9 ps  g_context[8].u_context.second[8]/QN (SDFHx1_ASAP7_75t_L)
             0.6 ps  g_context[10].u_context.step[1]/SI (SDFHx1_ASAP7_75t_L)
          skew +28.1 ps (launch clock 143.0 ps, capture clock 171.1 ps, CRPR -11.1 ps)
     2. +37.1 ps  clk_core  g_context[1].u_context.state[0] to g_context[2].u_context.kept[10]/SI, depth 0
            71.0 ps  g_context[1].u_context.state[0]/QN (SDFHx1_ASAP7_75t_L)
             0.2 ps  g_context[2].u_context.kept[10]/SI (SDFHx1_ASAP7_75t_L)
          skew +32.5 ps (launch clock 138.8 ps, capture clock 171.3 ps, CRPR -19.3 ps)
     3. +37.4 ps  clk_core  u_job_queue.g_entry[4].word[18] to u_job_queue.g_entry[4].word[23]/SI, depth 0
            56.4 ps  u_job_queue.g_entry[4].word[18]/QN (SDFHx1_ASAP7_75t_L)
             0.0 ps  u_job_queue.g_entry[4].word[23]/SI (SDFHx1_ASAP7_75t_L)
          skew +24.7 ps (launch clock 132.1 ps, capture clock 156.8 ps, CRPR -24.0 ps)
   func hold at FF, from timing/func/FF/hold.rpt (5 paths: clk_core 5)
     1. +7.4 ps  clk_core  g_bank[1].u_bank.pending_valid to g_bank[1].u_bank.u_ram.u_macro/we_in, depth 2
            38.3 ps  g_bank[1].u_bank.pending_valid/QN (SDFHx1_ASAP7_75t_L)
            30.0 ps  _09833_/Y (AO21x1_ASAP7_75t_R)
             9.0 ps  _09832_/Y (INVx1_ASAP7_75t_R)
          skew +23.1 ps (launch clock 86.5 ps, capture clock 109.6 ps, CRPR -6.3 ps)
     2. +7.6 ps  clk_core  init_active to g_bank[1].u_bank.u_ram.u_macro/wd_in[5], depth 2
            33.6 ps  init_active/QN (SDFHx4_ASAP7_75t_L)
            26.2 ps  _10049_/Y (AO21x1_ASAP7_75t_R)
            22.9 ps  hold807/Y (BUFx2_ASAP7_75t_R)
          skew +22.7 ps (launch clock 86.9 ps, capture clock 109.6 ps, CRPR -6.3 ps)
     3. +8.3 ps  clk_core  g_bank[1].u_bank.pending_row[4] to g_bank[1].u_bank.u_ram.u_macro/addr_in[4], depth 3
            30.7 ps  g_bank[1].u_bank.pending_row[4]/QN (SDFHx1_ASAP7_75t_L)
            26.1 ps  _10006_/Y (AO221x2_ASAP7_75t_R)
            19.0 ps  _10005_/Y (AO221x1_ASAP7_75t_R)
          skew +26.6 ps (launch clock 83.0 ps, capture clock 109.6 ps, CRPR -3.2 ps)
   shift setup at SS, from timing/shift/SS/setup.rpt (5 paths: clk_core 5)
     1. +5200.2 ps  clk_core  rst_n to g_context[8].u_context.address[7], depth 11
            86.4 ps  _12420_/Y (AND4x1_ASAP7_75t_R)
            70.6 ps  rebuffer756/Y (BUFx6f_ASAP7_75t_R)
            64.5 ps  rebuffer752/Y (INVx2_ASAP7_75t_R)
          skew -24.0 ps (launch clock 167.1 ps at the input delay's reference, capture clock 143.1 ps, CRPR +0.0 ps)
     2. +5200.3 ps  clk_core  rst_n to g_context[9].u_context.address[0], depth 9
           105.7 ps  _11502_/Y (OR2x4_ASAP7_75t_R)
            81.3 ps  _11504_/Y (OR2x2_ASAP7_75t_R)
            60.8 ps  rebuffer757/Y (INVx2_ASAP7_75t_R)
          skew -24.2 ps (launch clock 167.1 ps at the input delay's reference, capture clock 142.9 ps, CRPR +0.0 ps)
     3. +5201.6 ps  clk_core  rst_n to g_context[8].u_context.address[4], depth 11
            86.4 ps  _12420_/Y (AND4x1_ASAP7_75t_R)
            70.6 ps  rebuffer756/Y (BUFx6f_ASAP7_75t_R)
            64.5 ps  rebuffer752/Y (INVx2_ASAP7_75t_R)
          skew -24.2 ps (launch clock 167.1 ps at the input delay's reference, capture clock 142.9 ps, CRPR +0.0 ps)
   shift setup at FF, from timing/shift/FF/setup.rpt (5 paths: clk_core 5)
     1. +5434.0 ps  clk_core  rst_n to g_bank[1].u_bank.pending_data[0], depth 10
            40.1 ps  load_slew424/Y (BUFx12f_ASAP7_75t_R)
            38.2 ps  remap638/Y (OR2x2_ASAP7_75t_R)
            34.1 ps  _14049_/Y (INVx1_ASAP7_75t_SL)
          skew -11.7 ps (launch clock 99.8 ps at the input delay's reference, capture clock 88.1 ps, CRPR +0.0 ps)
     2. +5434.6 ps  clk_core  rst_n to g_bank[1].u_bank.pending_data[6], depth 10
            40.1 ps  load_slew424/Y (BUFx12f_ASAP7_75t_R)
            38.2 ps  remap638/Y (OR2x2_ASAP7_75t_R)
            34.1 ps  _14049_/Y (INVx1_ASAP7_75t_SL)
          skew -11.8 ps (launch clock 99.8 ps at the input delay's reference, capture clock 88.0 ps, CRPR +0.0 ps)
     3. +5434.6 ps  clk_core  rst_n to g_bank[1].u_bank.pending_data[1], depth 10
            40.6 ps  load_slew424/Y (BUFx12f_ASAP7_75t_R)
            38.0 ps  remap638/Y (OR2x2_ASAP7_75t_R)
            37.0 ps  _14049_/Y (INVx1_ASAP7_75t_SL)
          skew -12.0 ps (launch clock 99.8 ps at the input delay's reference, capture clock 87.8 ps, CRPR +0.0 ps)
   shift hold at SS, from timing/shift/SS/hold.rpt (5 paths: clk_core 5)
     1. +36.4 ps  clk_core  g_context[8].u_context.second[8] to g_context[10].u_context.step[1]/SI, depth 0
            73.9 ps  g_context[8].u_context.second[8]/QN (SDFHx1_ASAP7_75t_L)
             0.6 ps  g_context[10].u_context.step[1]/SI (SDFHx1_ASAP7_75t_L)
          skew +28.1 ps (launch clock 143.0 ps, capture clock 171.1 ps, CRPR -11.1 ps)
     2. +37.1 ps  clk_core  g_context[1].u_context.state[0] to g_context[2].u_context.kept[10]/SI, depth 0
            71.0 ps  g_context[1].u_context.state[0]/QN (SDFHx1_ASAP7_75t_L)
             0.2 ps  g_context[2].u_context.kept[10]/SI (SDFHx1_ASAP7_75t_L)
          skew +32.5 ps (launch clock 138.8 ps, capture clock 171.3 ps, CRPR -19.3 ps)
     3. +37.4 ps  clk_core  u_job_queue.g_entry[4].word[18] to u_job_queue.g_entry[4].word[23]/SI, depth 0
            56.4 ps  u_job_queue.g_entry[4].word[18]/QN (SDFHx1_ASAP7_75t_L)
             0.0 ps  u_job_queue.g_entry[4].word[23]/SI (SDFHx1_ASAP7_75t_L)
          skew +24.7 ps (launch clock 132.1 ps, capture clock 156.8 ps, CRPR -24.0 ps)
   shift hold at FF, from timing/shift/FF/hold.rpt (5 paths: clk_core 5)
     1. +7.4 ps  clk_core  g_bank[1].u_bank.pending_valid to g_bank[1].u_bank.u_ram.u_macro/we_in, depth 2
            38.3 ps  g_bank[1].u_bank.pending_valid/QN (SDFHx1_ASAP7_75t_L)
            30.0 ps  _09833_/Y (AO21x1_ASAP7_75t_R)
             9.0 ps  _09832_/Y (INVx1_ASAP7_75t_R)
          skew +23.1 ps (launch clock 86.5 ps, capture clock 109.6 ps, CRPR -6.3 ps)
     2. +7.6 ps  clk_core  init_active to g_bank[1].u_bank.u_ram.u_macro/wd_in[5], depth 2
            33.6 ps  init_active/QN (SDFHx4_ASAP7_75t_L)
            26.2 ps  _10049_/Y (AO21x1_ASAP7_75t_R)
            22.9 ps  hold807/Y (BUFx2_ASAP7_75t_R)
          skew +22.7 ps (launch clock 86.9 ps, capture clock 109.6 ps, CRPR -6.3 ps)
     3. +8.3 ps  clk_core  g_bank[1].u_bank.pending_row[4] to g_bank[1].u_bank.u_ram.u_macro/addr_in[4], depth 3
            30.7 ps  g_bank[1].u_bank.pending_row[4]/QN (SDFHx1_ASAP7_75t_L)
            26.1 ps  _10006_/Y (AO221x2_ASAP7_75t_R)
            19.0 ps  _10005_/Y (AO221x1_ASAP7_75t_R)
          skew +26.6 ps (launch clock 83.0 ps, capture clock 109.6 ps, CRPR -3.2 ps)

   run build/signoff/ccu_top
   func setup at SS, from timing/func/SS/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +158.6 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_last, depth 9
            49.1 ps  _22572_/Y (AO21x2_ASAP7_75t_R)
            45.5 ps  _30136_/Y (OA211x2_ASAP7_75t_L)
            35.4 ps  _29871_/Y (AO22x1_ASAP7_75t_L)
          skew -71.3 ps (launch clock 567.7 ps at the input delay's reference, capture clock 496.4 ps, CRPR +0.0 ps)
     2. +162.0 ps  clk_fab  fab_in_valid to u_fabric_port.in_packet_open, depth 7
            66.1 ps  _30106_/Y (AO21x1_ASAP7_75t_R)
            48.2 ps  _30108_/Y (OR3x1_ASAP7_75t_R)
            43.6 ps  input3394/Y (BUFx3_ASAP7_75t_R)
          skew -71.1 ps (launch clock 567.7 ps at the input delay's reference, capture clock 496.6 ps, CRPR +0.0 ps)
     3. +164.8 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[45], depth 12
            40.9 ps  _30390_/Y (OA222x2_ASAP7_75t_L)
            39.4 ps  _30163_/Y (AND3x2_ASAP7_75t_SL)
            32.0 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
          skew -63.8 ps (launch clock 567.7 ps at the input delay's reference, capture clock 503.9 ps, CRPR +0.0 ps)
   func setup at FF, from timing/func/FF/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +311.6 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[45], depth 12
            23.9 ps  _30163_/Y (AND3x2_ASAP7_75t_SL)
            23.3 ps  _30390_/Y (OA222x2_ASAP7_75t_L)
            19.4 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
          skew -37.0 ps (launch clock 332.4 ps at the input delay's reference, capture clock 295.4 ps, CRPR +0.0 ps)
     2. +311.8 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[54], depth 12
            23.9 ps  _30163_/Y (AND3x2_ASAP7_75t_SL)
            22.3 ps  _30435_/Y (OA222x2_ASAP7_75t_L)
            19.4 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
          skew -38.2 ps (launch clock 332.4 ps at the input delay's reference, capture clock 294.2 ps, CRPR +0.0 ps)
     3. +311.9 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[53], depth 12
            23.9 ps  _30163_/Y (AND3x2_ASAP7_75t_SL)
            22.1 ps  _30430_/Y (OA222x2_ASAP7_75t_L)
            19.4 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
          skew -38.3 ps (launch clock 332.4 ps at the input delay's reference, capture clock 294.1 ps, CRPR +0.0 ps)
   func hold at SS, from timing/func/SS/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +30.5 ps  clk_core  u_xbar.u_response.g_source[3].g_slot[3].held[3] to u_xbar.u_response.g_source[3].g_slot[2].held[4]/SI, depth 0
            77.2 ps  u_xbar.u_response.g_source[3].g_slot[3].held[3]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_xbar.u_response.g_source[3].g_slot[2].held[4]/SI (SDFHx1_ASAP7_75t_R)
          skew +81.4 ps (launch clock 471.3 ps, capture clock 552.7 ps, CRPR -53.2 ps)
     2. +31.3 ps  clk_core  u_fabric_port.u_decoder.beat_data[39] to u_sequencer.pass2_beats[13]/SI, depth 0
            80.7 ps  u_fabric_port.u_decoder.beat_data[39]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_sequencer.pass2_beats[13]/SI (SDFHx1_ASAP7_75t_R)
          skew +86.1 ps (launch clock 467.8 ps, capture clock 553.9 ps, CRPR -53.0 ps)
     3. +31.9 ps  clk_core  u_xbar.u_response.g_source[3].g_slot[3].held[4] to u_xbar.u_response.g_source[3].g_slot[2].held[1]/SI, depth 0
            78.1 ps  u_xbar.u_response.g_source[3].g_slot[3].held[4]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_xbar.u_response.g_source[3].g_slot[2].held[1]/SI (SDFHx1_ASAP7_75t_R)
          skew +81.1 ps (launch clock 471.5 ps, capture clock 552.6 ps, CRPR -53.2 ps)
   func hold at FF, from timing/func/FF/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +4.5 ps  clk_core  u_edge_stage.in_data[154] to scan_lockup_3_1, depth 0
            45.4 ps  u_edge_stage.in_data[154]/QN (SDFHx1_ASAP7_75t_R)
             1.1 ps  scan_lockup_3_1/D (DLLx1_ASAP7_75t_L)
          skew +55.2 ps (launch clock 278.6 ps, capture clock 333.8 ps, CRPR -25.0 ps)
     2. +5.7 ps  clk_core  u_label_out.g_slot[4].stored[50] to u_label_out.g_slot[0].stored[54]/SI, depth 0
            36.4 ps  u_label_out.g_slot[4].stored[50]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_label_out.g_slot[0].stored[54]/SI (SDFHx1_ASAP7_75t_R)
          skew +40.1 ps (launch clock 281.5 ps, capture clock 321.6 ps, CRPR -25.6 ps)
     3. +6.0 ps  clk_core  u_fabric_port.u_decoder.beat_data[29] to u_fabric_port.u_decoder.start_pass2_beats[28]/SI, depth 0
            36.4 ps  u_fabric_port.u_decoder.beat_data[29]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_fabric_port.u_decoder.start_pass2_beats[28]/SI (SDFHx1_ASAP7_75t_R)
          skew +42.0 ps (launch clock 278.9 ps, capture clock 320.9 ps, CRPR -25.4 ps)
   shift setup at SS, from timing/shift/SS/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +651.4 ps  path delay  u_fabric_port.u_out_fifo.g_word[1].word[64] to u_fabric_port.fab_out_last, depth 6
           106.5 ps  u_fabric_port.u_out_fifo.g_word[1].word[64]/QN (SDFHx1_ASAP7_75t_R)
            53.7 ps  _30135_/Y (AO221x1_ASAP7_75t_R)
            47.7 ps  _30134_/Y (AO221x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
     2. +660.1 ps  path delay  u_fabric_port.u_in_fifo.g_word[3].word[49] to u_fabric_port.u_decoder.beat_data[49], depth 3
           122.8 ps  u_fabric_port.u_in_fifo.g_word[3].word[49]/QN (SDFHx1_ASAP7_75t_R)
            75.6 ps  _30921_/Y (OA222x2_ASAP7_75t_R)
            73.3 ps  _30924_/Y (AND3x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
     3. +690.9 ps  path delay  u_fabric_port.u_in_fifo.g_word[0].word[41] to u_fabric_port.u_decoder.beat_data[41], depth 3
           127.1 ps  u_fabric_port.u_in_fifo.g_word[0].word[41]/QN (SDFHx1_ASAP7_75t_R)
            84.2 ps  _30883_/Y (OA222x2_ASAP7_75t_R)
            46.6 ps  _30884_/Y (AND3x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
   shift setup at FF, from timing/shift/FF/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +832.7 ps  path delay  u_fabric_port.u_out_fifo.g_word[1].word[64] to u_fabric_port.fab_out_last, depth 6
            50.3 ps  u_fabric_port.u_out_fifo.g_word[1].word[64]/QN (SDFHx1_ASAP7_75t_R)
            25.0 ps  _30135_/Y (AO221x1_ASAP7_75t_R)
            22.3 ps  _30134_/Y (AO221x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
     2. +841.4 ps  path delay  u_fabric_port.u_in_fifo.g_word[3].word[49] to u_fabric_port.u_decoder.beat_data[49], depth 3
            56.8 ps  u_fabric_port.u_in_fifo.g_word[3].word[49]/QN (SDFHx1_ASAP7_75t_R)
            36.0 ps  _30921_/Y (OA222x2_ASAP7_75t_R)
            32.1 ps  _30924_/Y (AND3x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
     3. +854.3 ps  path delay  u_fabric_port.u_in_fifo.g_word[0].word[41] to u_fabric_port.u_decoder.beat_data[41], depth 3
            58.5 ps  u_fabric_port.u_in_fifo.g_word[0].word[41]/QN (SDFHx1_ASAP7_75t_R)
            41.8 ps  _30883_/Y (OA222x2_ASAP7_75t_R)
            22.1 ps  _30884_/Y (AND3x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
   shift hold at SS, from timing/shift/SS/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +30.5 ps  clk_core  u_xbar.u_response.g_source[3].g_slot[3].held[3] to u_xbar.u_response.g_source[3].g_slot[2].held[4]/SI, depth 0
            77.2 ps  u_xbar.u_response.g_source[3].g_slot[3].held[3]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_xbar.u_response.g_source[3].g_slot[2].held[4]/SI (SDFHx1_ASAP7_75t_R)
          skew +81.4 ps (launch clock 471.3 ps, capture clock 552.7 ps, CRPR -53.2 ps)
     2. +31.3 ps  clk_core  u_fabric_port.u_decoder.beat_data[39] to u_sequencer.pass2_beats[13]/SI, depth 0
            80.7 ps  u_fabric_port.u_decoder.beat_data[39]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_sequencer.pass2_beats[13]/SI (SDFHx1_ASAP7_75t_R)
          skew +86.1 ps (launch clock 467.8 ps, capture clock 553.9 ps, CRPR -53.0 ps)
     3. +31.9 ps  clk_core  u_xbar.u_response.g_source[3].g_slot[3].held[4] to u_xbar.u_response.g_source[3].g_slot[2].held[1]/SI, depth 0
            78.1 ps  u_xbar.u_response.g_source[3].g_slot[3].held[4]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_xbar.u_response.g_source[3].g_slot[2].held[1]/SI (SDFHx1_ASAP7_75t_R)
          skew +81.1 ps (launch clock 471.5 ps, capture clock 552.6 ps, CRPR -53.2 ps)
   shift hold at FF, from timing/shift/FF/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +4.5 ps  clk_core  u_edge_stage.in_data[154] to scan_lockup_3_1, depth 0
            45.4 ps  u_edge_stage.in_data[154]/QN (SDFHx1_ASAP7_75t_R)
             1.1 ps  scan_lockup_3_1/D (DLLx1_ASAP7_75t_L)
          skew +55.2 ps (launch clock 278.6 ps, capture clock 333.8 ps, CRPR -25.0 ps)
     2. +5.7 ps  clk_core  u_label_out.g_slot[4].stored[50] to u_label_out.g_slot[0].stored[54]/SI, depth 0
            36.4 ps  u_label_out.g_slot[4].stored[50]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_label_out.g_slot[0].stored[54]/SI (SDFHx1_ASAP7_75t_R)
          skew +40.1 ps (launch clock 281.5 ps, capture clock 321.6 ps, CRPR -25.6 ps)
     3. +6.0 ps  clk_core  u_fabric_port.u_decoder.beat_data[29] to u_fabric_port.u_decoder.start_pass2_beats[28]/SI, depth 0
            36.4 ps  u_fabric_port.u_decoder.beat_data[29]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_fabric_port.u_decoder.start_pass2_beats[28]/SI (SDFHx1_ASAP7_75t_R)
          skew +42.0 ps (launch clock 278.9 ps, capture clock 320.9 ps, CRPR -25.4 ps)
