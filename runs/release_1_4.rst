Release 1.4: lane-34 and top-77
===============================

``make signoff`` ran from a clean clone of commit 68e6828 with an empty build folder, on
2026-12-24, in 43 minutes. It synthesized and laid out both levels through the ECO stage
to GDS, built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run ``lane-34``) and then
on ``ccu_top`` (run ``top-77``), and ran the project's own checks. The RTL, testbenches,
constraints, modes, port budgets and limits are those of release 1.3. The top has the compact
outline and the power closing of ``runs/top_compact_outline.rst``, and the partition the layout of
release 1.3. The final DEFs are byte for byte those of ``lane-29`` and of ``top-75``, the run that
decided the top's layout::

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top fails its listed mutant draw alone, as in release 1.3, and ``levels``, ``record``,
``rebuilt`` and ``lock`` pass at both levels. ``make signoff`` ended with status 1 from that verdict
alone: every own check passed, the scan shift check through all chains, flat timing, insertion,
cell lists, floorplan, bumps, hand-off SDC and timing, the power classes and the worst-path listing
with their tests among them.

Three builds came before this one. That of 10cdc49 (``lane-30``, ``top-61``) stopped at ``make
report-worst-paths`` on a latch's time borrowing lines, which 1bfba19 reads. The build of 1bfba19
(``lane-32``, ``top-65``, recorded here until this build) kept the top's own power at 29.34 mW, over its target, and the top's shift setup
at SS at +651.4 ps, 23 ps below release 1.3. Commit 57e76d2 closes both. Its build (``lane-33``,
``top-76``) gave the layouts and figures of this release, but its ``rebuilt`` check failed because
the committed hand-off views were still those of the earlier layout. Commit 68e6828 renews them with
``make handoff-views`` and changes nothing that the layouts read.

Before and after
----------------

=========================================  ================  ================  ================  ================
Figure                                     lane 1.3          lane 1.4          top 1.3           top 1.4
=========================================  ================  ================  ================  ================
placed cells                               9,984             9,984             24,616            24,933
hold buffers                               516               516               2,158             2,190
repair buffers                             283               283               2,171             2,185
clock gates                                36                36                249               249
clock tree and delay chain cells           63                63                380               425
cell area (um2)                            1,542.0           1,542.0           4,458.7           4,485.9
die (um)                                   48.384 x 105.84   48.384 x 105.84   336.96 x 168.48   293.76 x 146.88
die area (um2)                             5,121             5,121             56,772            43,147
power at TT, workload (mW)                 16.22             16.22             93.94             93.88
own power (mW)                             16.22             16.22             29.08             29.02
setup at SS, func / shift (ps)             +175.2 / +5,200   +175.2 / +5,200   +125.4 / +674.4   +144.4 / +744.7
setup at FF, func / shift (ps)             +446.5 / +5,434   +446.5 / +5,434   +313.0 / +840.9   +313.3 / +865.3
hold at SS, both modes (ps)                +36.4             +36.4             +31.2             +26.6
hold at FF, both modes (ps)                +7.4              +7.4              +4.0              +4.8
clock latency / skew, sign-off (ps)        154 / 21          154 / 21          529 / 74          528 / 87
IR drop, VDD / VSS                         0.15% / 0.15%     0.15% / 0.15%     1.44% / 1.53%     1.33% / 1.53%
mutants, all / control                     27/30, 19/20      27/30, 19/20      25/30, 19/20      25/30, 19/20
bench runs (``rtl_simulation_s``)          4.5 s             5.7 s             16.6 s            18.4 s
DRC, LVS, router's own count               clean, clean, 0   clean, clean, 0   clean, clean, 0   clean, clean, 0
=========================================  ================  ================  ================  ================

The figures are sign-off's (``report.json`` of each run) and, for the cell classes,
``scripts/cell_classes.py`` on the final DEF. The top's own power is its sign-off power less four
times the partition's 16.216 mW. Flat across the levels, ``make check-insertion`` reads a skew of
57.6 ps at SS and 45.4 ps at FF for ``clk_core`` and 13.7 and 10.6 ps for ``clk_fab``.

Flat across the levels, with the hand-off SDC (``make check-flat-timing``), func setup is +144.0 ps
at SS and +319.3 ps at FF (release 1.3: +123.2 and +322.2), hold +26.5 and +3.7 ps (+31.9 and
+3.5), shift setup +805.8 and +911.0 ps (+780.9 and +893.5) and shift hold +36.4 and +6.9 ps (+32.2
and +6.9). ``make check-insertion`` reads ``clk_core``'s latest sink at 579.7 ps at SS
(``u_filter.u_dispatch.source[0]``) and 350.6 ps at FF (the histogram table's clock pin), against
585.8 and 338.0 ps, and ``clk_fab``'s at 566.1 and 328.0 ps. Port registers stand at 511.4 to
529.4 ps midway at SS for ``clk_core`` and 518.6 to 532.3 ps for ``clk_fab``, above the 495 ps
bound. The scan shift check passed 8 chains of 214 or 215 flops in the partition and 9 at the top
(1,694 to 1,698 flops, 676 on ``clk_fab``). The cell check found no off-list cell in the 16
netlists, with SLVT at most 4.4% in the partition (placement) and 4.7% at the top (ECO stage), 1.0%
and 4.7% final.

Every setup and hold figure at SS and FF, at sign-off and flat, is at or above 0 and within 10 ps of
release 1.3 or better. The closest are flat func hold at SS (-5.4 ps), the top's hold at SS
(-4.6 ps) and flat func setup at FF (-2.9 ps). Skew stays under 100 ps and drop under each level's
limit.

Targets of the outline
----------------------

==========================================  ============  ===============  ===============  ======
Figure                                      Release 1.3   Target           Release 1.4      Met
==========================================  ============  ===============  ===============  ======
``ccu_top`` die area, 2:1                   56,772 um2    at most 44,000   43,147 um2       yes
``ccu_lane`` die area at 52%                5,121 um2     at most 5,260    5,121 um2        yes
latest ``clk_core`` sink at SS, flat        585.8 ps      at most 585      579.7 ps         yes
``ccu_top`` own power, TT workload          29.08 mW      at most 29.08    29.02 mW         yes
``ccu_lane`` power, TT workload             16.22 mW      at most 16.38    16.22 mW         yes
``ccu_top`` placed cells                    24,616        at most 25,108   24,933           yes
``ccu_lane`` placed cells                   9,984         at most 10,183   9,984            yes
==========================================  ============  ===============  ===============  ======

The top's own power is 0.06 mW under its target, and the pending list holds the top's mutant draw
alone, as in release 1.3. The class table of sign-off's instance power (``make
report-power-classes``, mW) shows where the first build's 0.32 mW went:

==========================  ========  ========  ============  ============
Class                       lane 1.3  lane 1.4  top, 1bfba19  top 1.4
==========================  ========  ========  ============  ============
registers                   1.044     1.044     2.086         2.090
clock gates                 0.050     0.050     0.289         0.190
clock tree, delay chain     0.560     0.560     2.058         1.801
logic                       0.465     0.465     0.340         0.353
repair buffers              0.095     0.095     0.135         0.143
port buffers                0.038     0.038     0.117         0.118
hold buffers                0.032     0.032     0.206         0.212
SRAMs (Liberty)             9.132     9.132     18.086        18.086
==========================  ========  ========  ============  ============

The clock tree has 273 leaf buffers on ``clk_core`` where the first build had 379, and the clock
gates stay out of SLVT. The fabric inputs' port buffers still draw 0.06 mW more than in release 1.3
for the 80 um from the north-edge pins to their registers.

Findings of the release 1.3 review
----------------------------------

- ``fab_out_data`` untimed in the stand-alone shift read. ``make test-clock-gate-case`` reads one
  ICG and one flop as the hand-off is read: with the test enable held at 1 the open timer disables
  the gate's unconditional CLK to GCLK arc and passes only the falling edge, although the cell
  passes both. The cause is the timer, so the exclusion stays, with that case cited, and the
  integration notes give the registers that a stand-alone read of the shift SDC leaves without a
  rising edge: 6,236 of 7,462 clock pins at the top and 1,032 of 1,723 in the partition (read on
  ``top-65``). In the first build the same cause stopped ``make report-ports`` on the scan inputs
  in shift mode. In this build no chain starts behind such a gate, and the reading is complete
  (below).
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
(estimates, as in ``runs/top_ports.rst``). Its latency lines::

   PORT clk_core edge ss: 261 registers, early 477.6 to 495.8, late 543.5 to 563.0, midway 511.4 to 529.4, mean midway 521.4 ps
   PORT clk_core edge ff: 261 registers, early 278.3 to 288.0, late 315.4 to 326.1, midway 296.8 to 307.1, mean midway 302.6 ps
   PORT clk_core label ss: 1045 registers, early 477.6 to 489.1, late 545.2 to 559.9, midway 511.4 to 523.5, mean midway 516.9 ps
   PORT clk_core label ff: 1045 registers, early 278.8 to 284.6, late 316.6 to 324.2, midway 298.2 to 304.4, mean midway 300.5 ps
   PORT clk_fab fabric ss: 137 registers, early 484.7 to 498.6, late 552.6 to 566.1, midway 518.6 to 532.3, mean midway 527.9 ps
   PORT clk_fab fabric ff: 137 registers, early 280.0 to 288.4, late 318.0 to 326.6, midway 299.0 to 307.5, mean midway 304.2 ps

and the slack at each interface, in ps:

=========  ==========  ============  ============  ============  ============
Mode       Interface   setup SS in   setup SS out  hold FF in    hold FF out
=========  ==========  ============  ============  ============  ============
func       edge        304.9         313.5         18.4          89.6
func       label       183.7         229.7         11.0          57.5
func       fabric      144.0         309.3         14.9          44.3
func       scan        289.5         no path       21.6          no path
shift      edge        5293.8        5299.6        22.6          89.6
shift      label       5297.5        5340.9        10.9          76.8
shift      fabric      5319.8        5511.9        15.7          68.8
shift      scan        5401.6        5079.3        41.2          211.5
=========  ==========  ============  ============  ============  ============

The input hold of ``label_ready`` at FF rose from 4.1 to 11.0 ps (func) and from 3.6 to 10.9 ps
(shift) against the first build. The output hold of the fabric port at FF fell from 67.8 to 44.3 ps
(``fab_out_data[17]``), which bounds how late a neighbour's clock may arrive at FF.

Changes at the chip's edge
--------------------------

The top's outline is 293.76 x 146.88 um. Its pins keep their names, edges and layers at new
positions: the fabric pins and ``clk_fab`` stand on the north edge over the east region, and the
rest moved along their edges. The bump pattern has 28 VDD and 21 VSS pads, and the hand-off views
were rebuilt from the new layout (``make handoff-views``). The second build changed the top's
views again, its clock insertion and the cells behind its ports, but no pin. The partition's views
are unchanged (Chard-CCU integration, Changes in release 1.4).

Not checked
-----------

- Crosstalk is not analysed, as in release 1.3. Setup with couplings that switch against a path is
  not bounded.
- Current density is not checked, the kit has no antenna rules, and the SRAM views are typical-only,
  so corner timing, power and drop are estimates.
- The top's mutant survivors and the partition bench's gaps are as in release 1.2
  (``runs/release_1_2.rst``).

Worst paths
-----------

``make report-worst-paths`` on this build, from the timing reports of ``lane-34`` and ``top-77``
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
     1. +144.4 ps  clk_fab  fab_out_ready to clockgate$_2/ENA, depth 7
            34.3 ps  _22572_/Y (AO21x2_ASAP7_75t_SL)
            31.8 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
            25.0 ps  _22565_/Y (OA21x2_ASAP7_75t_SL)
          skew -95.4 ps (launch clock 561.5 ps at the input delay's reference, capture clock 466.1 ps, CRPR +0.0 ps)
     2. +144.8 ps  clk_fab  fab_out_ready to clockgate$_3/ENA, depth 7
            34.3 ps  _22572_/Y (AO21x2_ASAP7_75t_SL)
            31.8 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
            25.0 ps  _22565_/Y (OA21x2_ASAP7_75t_SL)
          skew -95.4 ps (launch clock 561.5 ps at the input delay's reference, capture clock 466.1 ps, CRPR +0.0 ps)
     3. +145.2 ps  clk_fab  fab_out_ready to clockgate$_8/ENA, depth 7
            34.3 ps  _22572_/Y (AO21x2_ASAP7_75t_SL)
            31.8 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
            25.0 ps  _22565_/Y (OA21x2_ASAP7_75t_SL)
          skew -94.9 ps (launch clock 561.5 ps at the input delay's reference, capture clock 466.6 ps, CRPR +0.0 ps)
   func setup at FF, from timing/func/FF/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +313.3 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[7], depth 12
            26.6 ps  _30161_/Y (AND4x2_ASAP7_75t_SL)
            19.1 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
            18.2 ps  _30200_/Y (OA222x2_ASAP7_75t_SL)
          skew -42.7 ps (launch clock 330.5 ps at the input delay's reference, capture clock 287.8 ps, CRPR +0.0 ps)
     2. +313.4 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[21], depth 12
            26.6 ps  _30161_/Y (AND4x2_ASAP7_75t_SL)
            19.1 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
            17.4 ps  _30270_/Y (OA222x2_ASAP7_75t_SL)
          skew -43.8 ps (launch clock 330.5 ps at the input delay's reference, capture clock 286.7 ps, CRPR +0.0 ps)
     3. +313.6 ps  clk_fab  fab_out_ready to u_fabric_port.fab_out_data[22], depth 12
            26.6 ps  _30161_/Y (AND4x2_ASAP7_75t_SL)
            19.1 ps  _22571_/Y (AND3x4_ASAP7_75t_SL)
            17.9 ps  _30275_/Y (OA222x2_ASAP7_75t_SL)
          skew -43.7 ps (launch clock 330.5 ps at the input delay's reference, capture clock 286.8 ps, CRPR +0.0 ps)
   func hold at SS, from timing/func/SS/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +26.6 ps  clk_core  u_sequencer.ctl_base[31] to u_sequencer.ctl_base[11]/SI, depth 0
            69.8 ps  u_sequencer.ctl_base[31]/QN (SDFHx1_ASAP7_75t_L)
             0.3 ps  u_sequencer.ctl_base[11]/SI (SDFHx1_ASAP7_75t_R)
          skew +71.4 ps (launch clock 491.3 ps, capture clock 562.7 ps, CRPR -48.7 ps)
     2. +28.1 ps  clk_core  u_histogram.lfsr[31] to u_sequencer.hist_seed[26]/SI, depth 0
            87.9 ps  u_histogram.lfsr[31]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_sequencer.hist_seed[26]/SI (SDFHx1_ASAP7_75t_R)
          skew +75.9 ps (launch clock 485.0 ps, capture clock 560.9 ps, CRPR -35.6 ps)
     3. +28.2 ps  clk_fab  u_fabric_port.u_in_fifo.g_word[2].word[42] to u_fabric_port.u_in_fifo.g_word[7].word[49]/SI, depth 0
            63.9 ps  u_fabric_port.u_in_fifo.g_word[2].word[42]/QN (SDFHx1_ASAP7_75t_L)
             0.3 ps  u_fabric_port.u_in_fifo.g_word[7].word[49]/SI (SDFHx1_ASAP7_75t_L)
          skew +66.5 ps (launch clock 496.8 ps, capture clock 563.3 ps, CRPR -48.6 ps)
   func hold at FF, from timing/func/FF/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +4.8 ps  clk_core  u_filter.queue_source[122] to u_label_out.g_slot[2].stored[6]/SI, depth 0
            40.3 ps  u_filter.queue_source[122]/QN (SDFHx1_ASAP7_75t_R)
             0.5 ps  u_label_out.g_slot[2].stored[6]/SI (SDFHx1_ASAP7_75t_R)
          skew +39.8 ps (launch clock 287.9 ps, capture clock 327.7 ps, CRPR -20.2 ps)
     2. +5.6 ps  clk_core  u_fabric_port.u_out_fifo.g_word[6].word[12] to u_fabric_port.u_out_fifo.g_word[5].word[11]/SI, depth 0
            36.4 ps  u_fabric_port.u_out_fifo.g_word[6].word[12]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_fabric_port.u_out_fifo.g_word[5].word[11]/SI (SDFHx1_ASAP7_75t_R)
          skew +39.4 ps (launch clock 287.5 ps, capture clock 326.9 ps, CRPR -25.1 ps)
     3. +5.8 ps  clk_core  u_xbar.u_request.g_source[0].g_slot[1].held[2] to u_xbar.u_request.g_source[0].g_slot[0].held[2]/SI, depth 0
            37.1 ps  u_xbar.u_request.g_source[0].g_slot[1].held[2]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_xbar.u_request.g_source[0].g_slot[0].held[2]/SI (SDFHx1_ASAP7_75t_R)
          skew +45.1 ps (launch clock 285.2 ps, capture clock 330.3 ps, CRPR -31.8 ps)
   shift setup at SS, from timing/shift/SS/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +744.7 ps  path delay  u_fabric_port.u_out_fifo.g_word[1].word[64] to u_fabric_port.fab_out_last, depth 6
            70.3 ps  u_fabric_port.u_out_fifo.g_word[1].word[64]/QN (SDFHx1_ASAP7_75t_L)
            49.4 ps  _30134_/Y (AO221x1_ASAP7_75t_R)
            35.0 ps  _30135_/Y (AO221x1_ASAP7_75t_SL)
          skew: the report gives no launch or capture clock arrival for this path
     2. +771.4 ps  path delay  u_fabric_port.u_in_fifo.g_word[2].word[51] to u_fabric_port.u_decoder.beat_data[51], depth 3
            91.9 ps  u_fabric_port.u_in_fifo.g_word[2].word[51]/QN (SDFHx1_ASAP7_75t_R)
            56.6 ps  _30933_/Y (OA222x2_ASAP7_75t_R)
            29.9 ps  _30934_/Y (AND3x1_ASAP7_75t_R)
          skew: the report gives no launch or capture clock arrival for this path
     3. +771.7 ps  path delay  u_fabric_port.u_in_fifo.g_word[0].word[62] to u_fabric_port.u_decoder.beat_data[62], depth 3
           105.2 ps  u_fabric_port.u_in_fifo.g_word[0].word[62]/QN (SDFHx1_ASAP7_75t_L)
            57.9 ps  _30988_/Y (OA222x2_ASAP7_75t_L)
            29.7 ps  _30989_/Y (AND3x1_ASAP7_75t_L)
          skew: the report gives no launch or capture clock arrival for this path
   shift setup at FF, from timing/shift/FF/setup.rpt (15 paths: path delay 5, clk_core 5, clk_fab 5)
     1. +865.3 ps  path delay  u_fabric_port.u_out_fifo.g_word[1].word[64] to u_fabric_port.fab_out_last, depth 6
            37.1 ps  u_fabric_port.u_out_fifo.g_word[1].word[64]/QN (SDFHx1_ASAP7_75t_L)
            23.2 ps  _30134_/Y (AO221x1_ASAP7_75t_R)
            19.3 ps  _30135_/Y (AO221x1_ASAP7_75t_SL)
          skew: the report gives no launch or capture clock arrival for this path
     2. +883.2 ps  path delay  u_fabric_port.u_in_fifo.g_word[0].word[62] to u_fabric_port.u_decoder.beat_data[62], depth 3
            52.1 ps  u_fabric_port.u_in_fifo.g_word[0].word[62]/QN (SDFHx1_ASAP7_75t_L)
            30.8 ps  _30988_/Y (OA222x2_ASAP7_75t_L)
            15.9 ps  _30989_/Y (AND3x1_ASAP7_75t_L)
          skew: the report gives no launch or capture clock arrival for this path
     3. +885.6 ps  path delay  u_fabric_port.u_in_fifo.g_word[0].word[35] to u_fabric_port.u_decoder.beat_data[35], depth 3
            37.2 ps  u_fabric_port.u_in_fifo.g_word[0].word[35]/QN (SDFHx2_ASAP7_75t_L)
            32.5 ps  _30853_/Y (OA222x2_ASAP7_75t_L)
            22.7 ps  _30854_/Y (AND3x1_ASAP7_75t_L)
          skew: the report gives no launch or capture clock arrival for this path
   shift hold at SS, from timing/shift/SS/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +26.6 ps  clk_core  u_sequencer.ctl_base[31] to u_sequencer.ctl_base[11]/SI, depth 0
            69.8 ps  u_sequencer.ctl_base[31]/QN (SDFHx1_ASAP7_75t_L)
             0.3 ps  u_sequencer.ctl_base[11]/SI (SDFHx1_ASAP7_75t_R)
          skew +71.4 ps (launch clock 491.3 ps, capture clock 562.7 ps, CRPR -48.7 ps)
     2. +28.1 ps  clk_core  u_histogram.lfsr[31] to u_sequencer.hist_seed[26]/SI, depth 0
            87.9 ps  u_histogram.lfsr[31]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_sequencer.hist_seed[26]/SI (SDFHx1_ASAP7_75t_R)
          skew +75.9 ps (launch clock 485.0 ps, capture clock 560.9 ps, CRPR -35.6 ps)
     3. +28.2 ps  clk_fab  u_fabric_port.u_in_fifo.g_word[2].word[42] to u_fabric_port.u_in_fifo.g_word[7].word[49]/SI, depth 0
            63.9 ps  u_fabric_port.u_in_fifo.g_word[2].word[42]/QN (SDFHx1_ASAP7_75t_L)
             0.3 ps  u_fabric_port.u_in_fifo.g_word[7].word[49]/SI (SDFHx1_ASAP7_75t_L)
          skew +66.5 ps (launch clock 496.8 ps, capture clock 563.3 ps, CRPR -48.6 ps)
   shift hold at FF, from timing/shift/FF/hold.rpt (10 paths: clk_core 5, clk_fab 5)
     1. +4.8 ps  clk_core  u_filter.queue_source[122] to u_label_out.g_slot[2].stored[6]/SI, depth 0
            40.3 ps  u_filter.queue_source[122]/QN (SDFHx1_ASAP7_75t_R)
             0.5 ps  u_label_out.g_slot[2].stored[6]/SI (SDFHx1_ASAP7_75t_R)
          skew +39.8 ps (launch clock 287.9 ps, capture clock 327.7 ps, CRPR -20.2 ps)
     2. +5.6 ps  clk_core  u_fabric_port.u_out_fifo.g_word[6].word[12] to u_fabric_port.u_out_fifo.g_word[5].word[11]/SI, depth 0
            36.4 ps  u_fabric_port.u_out_fifo.g_word[6].word[12]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_fabric_port.u_out_fifo.g_word[5].word[11]/SI (SDFHx1_ASAP7_75t_R)
          skew +39.4 ps (launch clock 287.5 ps, capture clock 326.9 ps, CRPR -25.1 ps)
     3. +5.8 ps  clk_core  u_xbar.u_request.g_source[0].g_slot[1].held[2] to u_xbar.u_request.g_source[0].g_slot[0].held[2]/SI, depth 0
            37.1 ps  u_xbar.u_request.g_source[0].g_slot[1].held[2]/QN (SDFHx1_ASAP7_75t_R)
             0.1 ps  u_xbar.u_request.g_source[0].g_slot[0].held[2]/SI (SDFHx1_ASAP7_75t_R)
          skew +45.1 ps (launch clock 285.2 ps, capture clock 330.3 ps, CRPR -31.8 ps)
