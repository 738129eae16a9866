Histogram sample count as a functional ECO
===========================================

Release 1.5 patches the histogram's sample count into the routed top of release 1.4. The method is
given in the ECO document (Chard-CCU functional ECO of release 1.5). This record gives the runs that
decided it, failed ones too. Each ran at six threads in the project's build folder.

The start
---------

Run ``top-78`` rebuilt release 1.4 from the frozen RTL and scripts, the partition included, in
6 minutes. Its final DEF of the top has the SHA-256 that release 1.4 recorded, and so has its
database, so ``check-eco-start`` passes and the patch starts from the released layout itself.

::

   ECO START PASS build/ccu_top/final/ccu_top.def is release 1.4's final DEF (e27a0581f000...53cd)

First patch
-----------

Run ``eco-1`` added the cones of the five changed registers (168 gates) and the 21 new scan flops,
removed the 10 gates left without load and routed 425 changed nets with no violation. The repair
round then added 15 hold buffers for the new paths and resized 24 cells. Sign-off passed
``equiv``, ``frozen`` (204 cells added, 24 resized, 488 nets rerouted), ``slack``, ``drc`` and
``lvs``, with the top's own power at 29.022 mW.

The latest ``clk_core`` sink rose from 579.7 ps to 590.1 ps at SS, over the ECO's 585 ps, and it was a
new register:

::

   clk_core ss: 13645 sinks, latest 590.1 ps (u_sequencer.hist_last[3]$_DFFE_PP_/CLK)

The stage had placed each new register at the mean of its data pins and then clocked it from the
nearest gate of its enable. For ``hist_last[3]`` that gate's registers stood apart from its logic,
and the long leaf wire made the late arrival. The new registers' data paths have over 100 ps of
setup to spare at SS, so placement should follow the clock.

Registers among their clock's sinks
-----------------------------------

Run ``eco-2`` places each new register among the registers that its clock net already drives. The
latest sink went back to 579.7 ps, the same register as in release 1.4, and the new paths needed no
hold buffer: hold after the patch was +25.8 ps at SS and +6.1 ps at FF in the stage's own scenes. The
repair round made only its 24 resizes, which are downsizes toward the fabric floor scene that release
1.4 left at 114.0 ps.

Flat timing then read hold at FF 0.14 ps lower than release 1.4, on a scan input that the patch does
not touch:

::

   u_fabric_port.u_out_fifo.g_word[5].word[11]$_DFF_P_/SI   314.59  318.14  3.54 (MET)   eco-2
   u_fabric_port.u_out_fifo.g_word[5].word[11]$_DFF_P_/SI   314.32  318.00  3.68 (MET)   release 1.4

Its capture clock arrives 0.27 ps later than before, from the extraction of the rerouted nets around
it. The top alone reads this input over 6 ps, so the repair round does not reach it.

Run ``eco-3`` buffers that scan input, which costs one BUFx2. Flat hold at FF is +4.58 ps. Its
sign-off with ``--record`` passed every check but the mutant draw. Sign-off read hold at FF at +3.2 ps,
1.6 ps under release 1.4, on a scan hop that the patch added:

::

   Startpoint: u_histogram.update_bin[5]$_DFF_P_
   Endpoint: u_sequencer.hist_last[7]$_DFFE_PP_      (SI, slack 0.0032 ns at FF)

The stage's own FF scene reads that hop at +6 ps, so the repair round leaves it. Run ``eco-4`` joins
the new registers to their chains on the seeded places, before legalization, and then buffers every
scan input listed in ``eco/hold_guard.txt``: the ``out_fifo`` input above and the scan input of
``hist_last[7]``. The chains came out in a different order, so the hop into ``hist_last[7]`` now comes
from ``entry_bin[5]``, and its buffer stays as a guard. Sign-off hold at FF is +4.7 ps, on the
``label_out`` endpoint that was also release 1.4's worst, and flat hold at FF is +4.79 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - eco-1
     - eco-2
     - eco-3
     - eco-4
   * - cells added by the patch
     - -
     - 189
     - 189
     - 190
     - 191
   * - hold buffers of the repair round
     - -
     - 15
     - 0
     - 0
     - 0
   * - latest ``clk_core`` sink, SS
     - 579.7 ps
     - 590.1 ps
     - 579.7 ps
     - 579.7 ps
     - 579.7 ps
   * - sign-off hold, FF
     - +4.8 ps
     - +4.6 ps
     - not run
     - +3.2 ps
     - +4.7 ps
   * - flat hold, func, FF
     - +3.68 ps
     - not run
     - +3.54 ps
     - +4.58 ps
     - +4.79 ps
   * - flat hold, func, SS
     - +26.5 ps
     - not run
     - +25.84 ps
     - +25.84 ps
     - +25.48 ps

The first release build of these steps (commit d959e66, run ``eco-5``) met every target but one: the
top's own power was 29.023 mW, 0.006 mW above release 1.4's 29.017 mW, where the ECO was to leave
the margin to 29.08 mW no lower. Sign-off's instance tables of ``top-77`` and ``eco-5`` place the
5.5 uW: 0.98 uW in ``start_oversize``, the new register on the free-running clock, 0.56 uW in the
other new cells, 3.03 uW more in the clock tree cells from the coupling of the new and rerouted
wires to the clock nets that they pass (+39 fF), and 0.87 uW in the cells that drive the new logic.

Power recovery
--------------

The ECO has room for it. The target allows 500 cells added and resized together, and ``eco-5`` used
215. A twin of another threshold voltage has the same footprint and pins, so a swap moves no cell
and changes no wire. The stage ``7_2_power`` (``flow/ccu_top/eco_power.tcl``) follows the repair
round and swaps at most 250 cells; the method is in the ECO document (Chard-CCU functional ECO of
release 1.5, section The patch).

Its first build stopped on its own guard. It read each swapped cell's slack through a unit
conversion that the timer's property does not need, so every cell passed the 200 ps floor, and the
stage then found the worst setup at SS at 75.9 ps against 145.6 ps before and refused to write the
database:

::

   Error: eco_power.tcl, 135 leakage recovery made timing worse: setup at ss fell from 145.6332 to 75.9347 ps; ...

Run ``eco-6`` swapped SLVT logic cells alone, leakiest first by the timer's leakage at SS, where
every path through the cell kept 160 ps of setup and no scene's worst slack fell: 230 for their RVT
twin and 20 for their LVT twin. Sign-off on its final database (``signoff run --only
power,timing,frozen``) read 93.8814 mW in all against release 1.4's 93.8813 mW: the swaps saved
5.4 uW (4.70 uW of leakage, 0.64 uW of internal power), no more than the patch had added.

Two changes came from the tables of ``eco-5``, read as estimates and not signed off. Ranked by
sign-off's measured leakage at TT instead of the timer's at SS, the same slack rule would have taken
cells with 0.7 uW more leakage. And a
register or latch in LVT draws about 4% more internal power at its clock pin than its RVT twin: the
timer put 0.038 uW on each of the 32 lockup latches and up to 0.06 uW on a register that clocks every
cycle, against about 0.02 uW for the leakiest SLVT logic cell. Run ``eco-7`` therefore:

- takes registers and latches in LVT as candidates for their RVT twin, besides SLVT logic;
- ranks every candidate by the internal and leakage power that sign-off measured for it in
  ``eco-5`` (``eco/power_tt.txt``), each scaled by the share that the twin saves in the timer's
  estimate at TT; ranked by the timer's estimate alone, with its default activity, the same rule
  would have saved about 4.6 uW by the table's reckoning;
- keeps, for every path through a swapped cell and into a swapped register, 5 ps above its scene's
  worst setup and hold slack, at every scene, so that the fabric paths at FF, which the floor scene
  reads 200 ps lower, are judged against their own worst.

It swapped 172 registers and latches from LVT to RVT (78 SDFHx1, 58 SDFHx2, 31 lockup latches, 3
SDFHx4, an SDFHx3 and a DFFHQNx1), 75 SLVT logic cells to RVT and 3 to LVT, and refused 52 for
slack. Sign-off on its final database (``signoff run --only power,timing,frozen``) read 93.8761 mW,
10.6 uW under ``eco-5`` and 5.2 uW under release 1.4, with every scene's worst setup and hold slack as
in ``eco-5``. Of the saving, 7.1 uW came from the registers and latches, 2.6 uW from the logic
cells, and 0.9 uW from the clock trees, since an RVT register's clock pin loads its leaf 3% less.

Port budgets
------------

Run ``eco-8`` was the release run of these steps (commit 0c59130, ``make signoff`` from a clean
clone). Its layout was that of ``eco-7`` byte for byte, and sign-off failed the listed mutant row
alone. Its port figures, though, had fallen. Sign-off's output setup at SS was 184.0 ps against
244.7 ps in ``eco-5``, and ``make report-ports`` read the port budgets up to 61 ps lower:

::

   interface, setup at SS     eco-5     eco-8
   func edge in               300.2     266.8
   func label in              184.3     173.3
   func label out             228.9     167.6
   func fabric out            309.2     298.7
   shift label out           5343.1    5281.8

The swaps had taken ``label_valid``, which drives the label stream's outputs, and registers of the
edge and fabric ports. Their paths kept the margin over each scene's worst slack, which the stage
judged, but a port's slack is a budget that the chip meets on its side, and none of these may fall
more than 10 ps. No release was made of ``eco-8``.

Run ``eco-9`` keeps every cell on a port's paths as it is: the cells from each data input to the
first registers and from the last registers to each output, the registers included, 5,583 cells with
the clock trees. The scan enable, which both modes hold constant, is left out of that trace. The
stage swapped 208 registers and latches from LVT to RVT (116 SDFHx1, 58 SDFHx2, 31 lockup latches, an
SDFHx3, an SDFHx4 and a DFFHQNx1) and 42 SLVT logic cells to RVT, of 889 candidates, and refused 10
for slack. Three of the swapped cells are cells that the patch added, so sign-off counts 247 of the
swaps as resized. Sign-off read 93.8763 mW and every slack figure within 1.4 ps of ``eco-5``, the
output setup at SS at 245.3 ps; the one figure that moved more is the pulse width margin at SS, 357.9
ps against 363.8 ps, on a register of the fabric input FIFO. Every port budget of ``make
report-ports`` is within 0.3 ps of ``eco-5``.

::

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   figures: ... power_mw=93.876 period_ns=1.25 setup_slack_ns=0.14469 hold_slack_ns=0.004663 ...
   cells_added 191, cells_removed 10, cells_resized 271, cells_moved 0, nets_rerouted 466

The same tables split the saving by kind (uW, ``eco-9`` less ``eco-5``):

::

   kind                            cells   internal  switching   leakage     total
   registers and latches, L to R     208     -7.652     -0.010    -0.530    -8.192
   logic, SL to R                     42     -0.415     -0.003    -0.812    -1.230
   every other cell                          +0.029     -1.075    +0.000    -1.046

The last row is the clock trees, whose leaves the RVT registers' clock pins load less.

The release's own run and its figures are in the release record (``runs/release_1_5.rst``).
