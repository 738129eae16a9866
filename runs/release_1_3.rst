Release 1.3: lane-25 and top-42
===============================

``make signoff`` ran from a clean clone of commit 5cfaa2d with an empty build folder, on
2026-12-24, in 34 minutes. It synthesized and laid out both levels through the ECO stage to GDS,
built the hand-off, ran ``signoff run --release`` on ``ccu_lane`` (run ``lane-25``) and then on
``ccu_top`` (run ``top-42``), and ran the project's own checks. The RTL, constraints, modes and
limits are those of release 1.2. The layout flow changed as ``runs/power_area_recovery.rst`` gives:
the placer's crosstalk cures are off, scan chains are ordered after the clock tree, hold is repaired
once on global routes and only where a margin is missed, SS keeps a hold floor of its own, the ECO
stage repairs hold with the couplings taken out, wires over 100 um are buffered, the partition is
placed without timing weights and the trees use buffers up to BUFx12. The layouts are those of the
recorded runs ``lane-24`` and ``top-41``, figure for figure::

   SIGNOFF PASS ccu_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL ccu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

   FAIL  mutants      1 of 2 items passed, 882 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top fails its listed mutant draw alone, as in release 1.2, and ``levels``, ``record``,
``rebuilt`` and ``lock`` pass at both levels. ``make signoff`` ended with status 1 from that verdict
alone: every own check passed, the scan shift check through all chains, flat timing, insertion,
cell lists, floorplan, bumps, hand-off SDC and timing, and the power report and its test among them.

Before and after
----------------

=========================================  ================  ================  ================  ================
Figure                                     lane 1.2          lane 1.3          top 1.2           top 1.3
=========================================  ================  ================  ================  ================
placed cells                               11,074            9,984             37,142            25,780
hold buffers                               1,495             516               9,664             2,271
repair buffers                             438               283               6,229             2,378
clock tree and delay chain cells           35                63                341               395
cell area (um2)                            1,623.3           1,542.0           5,610.4           4,576.9
die (um)                                   49.68 x 105.84    48.384 x 105.84   341.28 x 170.64   336.96 x 168.48
power at TT, workload (mW)                 16.26             16.22             95.78             94.93
own power (mW)                             16.26             16.22             30.74             30.07
setup at SS, func / shift (ps)             +144.1 / +5,156   +175.2 / +5,200   +120.6 / +549.9   +158.7 / +669.9
setup at FF, func / shift (ps)             +441.2 / +5,429   +446.5 / +5,434   +288.0 / +777.6   +302.2 / +841.0
hold at SS, both modes (ps)                +39.5             +36.4             +33.7             +25.2
hold at FF, both modes (ps)                +15.5             +7.4              +12.1             +5.4
clock latency / skew, sign-off (ps)        130 / 25          154 / 21          521 / 73          522 / 44
IR drop, VDD / VSS                         0.29%             0.15% / 0.15%     1.25% / 1.13%     1.44% / 1.53%
mutants, all / control                     27/30, 19/20      27/30, 19/20      25/30, 19/20      25/30, 19/20
bench runs (``rtl_simulation_s``)          4.0 s             3.4 s             19.2 s            12.8 s
DRC, LVS, router's own count               clean, clean, 0   clean, clean, 0   clean, clean, 0   clean, clean, 0
=========================================  ================  ================  ================  ================

Flat across the levels, with the hand-off SDC (``make check-flat-timing``), func setup is +158.7 ps
at SS and +307.0 ps at FF (release 1.2: +115.3 and +296.5), hold +25.7 and +3.4 ps (+33.8 and
+11.5), shift setup +764.4 and +879.1 ps (+669.6 and +831.9) and shift hold +27.4 and +5.8 ps.
``make check-insertion`` reads ``clk_core``'s latest sink at 573.2 ps at SS and 333.2 ps at FF,
with 64.8 and 38.8 ps of skew (557.5 and 329.4 ps, 48.4 and 33.4 ps), and ``clk_fab``'s at 545.0
and 319.1 ps with 7.1 and 13.1 ps. The scan shift check passed 8 chains of 214 or 215 flops in the
partition and 9 at the top (1,694 to 1,698 flops, 676 on ``clk_fab``). The cell check found no
off-list cell in the 16 netlists, with SLVT at most 4.4% in the partition (placement) and 4.3% at
the top (clock tree stage), 1.0% and 2.5% final.

Against the job's bars, no figure of setup or hold at SS or FF fell more than 10 ps below
release 1.2 at sign-off or flat. The closest are flat hold at FF (3.4 ps against a floor of
1.5 ps), the partition's hold at FF (7.4 against 5.5 ps) and the top's hold at SS (25.2 against
23.7 ps). Insertion stays under 595 ps and skew under 100 ps at both corners for both clocks, drop
under each level's limit.

Targets of the recovery
-----------------------

==========================================  ============  ===============  ======
Figure                                      Target        Release 1.3      Met
==========================================  ============  ===============  ======
``ccu_top`` placed cells                    28,000        25,780           yes
``ccu_top`` hold buffers                    3,000         2,271            yes
``ccu_top`` repair buffers                  3,000         2,378            yes
``ccu_lane`` placed cells                   10,000        9,984            yes
``ccu_lane`` hold buffers                   700           516              yes
``ccu_top`` own power, TT                   29.20 mW      30.07 mW         no
``ccu_lane`` power, TT                      below 16.26   16.22 mW         yes
==========================================  ============  ===============  ======

The top's own power fell 2.2%, not 5%. Three attempts and their combination are in
``runs/power_area_recovery.rst``. Of the 30.74 mW of release 1.2, 24.1 mW are the SRAMs' Liberty
power and the macro power that the limits state, and no layout change moves them, so the target asks
23% of the standard cells' 6.66 mW. The miss stands in ``signoff/pending`` under
``recovery:top_own_power``, which makes the pending list one row longer than release 1.2's.

Power by class (``make report-power-classes``, mW):

==========================  ========  ========  ========  ========
Class                       lane 1.2  lane 1.3  top 1.2   top 1.3
==========================  ========  ========  ========  ========
registers                   1.030     1.044     3.017     3.080
clock tree, delay chain     0.565     0.560     2.133     1.826
logic                       0.459     0.465     0.229     0.273
repair buffers              0.107     0.095     0.677     0.362
hold buffers                0.064     0.032     0.369     0.223
other cells                 0.102     0.088     0.230     0.209
SRAMs (Liberty)             9.132     9.132     18.087    18.093
==========================  ========  ========  ========  ========

Changes at the chip's edge
--------------------------

The partition's outline follows its cell area at 52%, which no longer counts the scan inputs' tie
cells, so it is 1.296 um narrower and the top 4.32 x 2.16 um smaller. The pins stay on the same
edges and layers with the same names, at new positions that the LEF gives, and the bump pattern
moved with the top's outline (``signoff/ccu_top.bumps.toml``, written again from the final DEF).
The timing models changed with the trees: the partition's insertion is 154 ps at SS where it was
130 ps, and the top's port registers stand at a mean of 522 ps (``clk_core``, edge) and 507 ps
(``clk_fab``) at SS (``runs/top_ports.rst``). Read flat with the project's constraints, the
``label_ready`` input keeps 0.6 ps of hold at FF, so the chip has next to nothing in hand there
beyond the budget's minimum delay of 0.

Not checked
-----------

- Crosstalk is not analysed. The ECO stage times hold at FF with the couplings taken out and
  repairs it to 0 ps or more, but setup with couplings that switch against a path is not bounded.
- Current density is not checked, the kit has no antenna rules, and the SRAM views are typical-only,
  so corner timing, power and drop are estimates.
- The top's mutant survivors and the partition bench's gaps are as in release 1.2
  (``runs/release_1_2.rst``).
