Compact outline of ccu_top
==========================

Release 1.3 placed the top in 336.96 x 168.48 um (56,772 um2). The height was the partition's
105.84 um plus a 47.52 um south band and a 15.12 um north band, and the 2:1 shape then gave a width
113 um larger than the row of partitions needed. The rows beside the outer partitions and most of the
north band were closed. Release 1.4 allows at most 44,000 um2, so the height can be at most
148.3 um, and the partition's shape, the bands and the side regions were derived again
(Chard-CCU specification, Floorplan). The partition is unchanged: a shorter one must put its four
banks side by side and sets a row wider than the die.

Every candidate below ran on the release 1.3 netlists, with the partition's layout of ``lane-28``
and the flow at six threads. Figures are the flow's own reports (``reports/*.rpt``, the global
router's log, ``make check-insertion`` on the final netlists and parasitics) unless sign-off is named.
Power is sign-off's ``power`` check alone (``signoff run --only power``), the top's own figure being
its total less four partitions at 16.22 mW.

Outline
-------

The partitions stand against the north edge, so the die's height is the partition's plus the south
band. The first rule sized the band on the row's width, with the top's logic outside the fabric
port at half density. It gave 298.08 x 149.04 um (44,426 um2, run ``top-49``), over the allowance, and
was not placed. Counting the band across the die's width at half density gave 280.80 x 140.40 um
(39,424 um2, ``top-50``). At global route its crossbar overflowed:

::

  [INFO GRT-9011] Tightest area (76.4, 30.8) (78.7, 33.1) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.
  [INFO GRT-9010] 542 gcell edges exceed the adjusted capacity by 546 tracks; all have free tracks.
  ff        setup    325.26  tns       0.00  hold     -9.78  hold tns    -618.24

Hold repair left misses at FF and took setup at SS from 136 to 53 ps, and 4,594 cells spilled into
the west region above the table. At 40% density the band is 41.04 um and the die 293.76 x 146.88 um
(43,147 um2, ``top-51``): 81 gcell edges over at 100%, setup +162.2 ps at SS and hold +7.1 ps at FF
on the global routes. That outline stands.

Latest clock sink
-----------------

The top's registers are balanced to the partitions' clock and a delay chain at the port sets their
mean at 525 ps at SS, so the latest sink stands above the mean by the tree's spread. Release 1.4 asks
for the latest ``clk_core`` sink at 585 ps or less, flat, against 585.8 ps in release 1.3.

- ``top-51``: the latest sinks at global route were the staging RAMs' clock pins, 607.9 ps late at
  SS in the flow's estimate. Each hangs on the register tree through a buffer of its own, and a
  BUFx8 into the pin's 26.7 fF took 47 ps, about 15 ps more than a leaf. The buffer became a
  BUFx12f (``top-52``).
- ``top-52``: the staging RAMs moved to 573 to 600 ps, but registers of the crossbar took the lead
  at 612.5 ps. Their tree buffer stood at (28.3, 86.1) um, above the histogram table, where the
  placer had put filter and sequencer logic, and its wire ran around the table. The rows above the
  table were closed (``top-53``).
- ``top-53``, routed: latest 587.7 ps at a sequencer register behind an RTL clock gate, skew 76.3 ps.
  At CTS the tree's own skew was 30.0 ps against 19.7 ps in release 1.3. Its farthest sinks were the
  fabric FIFO words that ``clk_core`` writes, in the fabric region under the fabric pins at the
  north-east corner, 290 um from the clock port.
- ``top-54``: a skew limit of 20 ps in place of 40 ps made the tree worse: 595.6 ps, over the
  595 ps limit, and 2,863 hold buffers. It was taken back.
- ``top-55``: the fabric region moved to the foot of the east region, next to the band. The latest
  sink is 576.4 ps (``u_sequencer.retired[5]``), skew 75.1 ps, and the port registers stand at
  504.2 to 523.0 ps midway, above the 495 ps bound.

Top's own power
---------------

``top-55`` meets every target but the top's own power: 94.21 mW in all, 29.33 mW of it the top's,
against 29.08 mW in release 1.3 (``top-48``). The class table of sign-off's instance power gives
the difference:

::

  class                              release 1.3   top-55
  clock tree and root delay chain      1.767 mW    2.058 mW   (leaf buffers 299 -> 436)
  clock gates                          0.213 mW    0.289 mW   (64 ICGx8DC in SLVT against 33)
  port buffers                         0.056 mW    0.117 mW   (fabric inputs, 80 um to their registers)
  repair buffers                       0.337 mW    0.135 mW
  all instances                       23.078 mW   23.342 mW

Three attempts were made on these causes.

- ``top-56``: the tree builder aims at 37.5 ps of slew at the registers where rows have room, and
  release 1.3 reached 45 ps where they had none. Allowing 45 ps at the top cut the leaves from 379
  to 312, but the latest sink rose to 595.5 ps, over the limit, hold buffers to 2,610 and setup at
  SS fell to +95.9 ps. Taken back.
- ``top-57``: the fabric region back under its pins, with the ``clk_core`` FIFO words left to the
  placer. Own power 29.09 mW, but the placer put the words next to the fabric logic again, global
  route overflowed 553 gcell edges in the west of the band, and the latest sink was 604.5 ps.
- ``top-58``: the fabric region under its pins and the words in a region of their own at the foot of
  the east region. Own power 29.01 mW, under the target, but the latest sink was 589.9 ps, and
  setup repair buffered the east region's long wires: 918 buffers there, 25,449 placed cells
  against 24,616 (3.4% more, over the 2% allowed).

``top-59`` repeats ``top-55`` on the final files, with the same result. The first release build kept
it, and listed the top's own power open in signoff/pending with its best figure, 29.33 mW for a
layout that held every other target (29.01 mW on ``top-58``, which failed two). The section Power
closed below ends that.

Three further attempts
----------------------

After the first release build (``top-61``, which repeats ``top-59``), three more attempts were made
on the top's own power. Each was judged on the final layout by sign-off's power check alone and by
``make check-insertion``, and each was taken back.

- ``top-62``: setup repair limited to the cells of the paths that miss its margin, since the clock
  tree stage's repair sized 4,235 cells for the 13 endpoints under the margin, 2,255 of them to
  another threshold voltage, and the 64 SLVT ICGx8DC clock gates were thought to come from it. They
  did not: the tree builder sizes the gates, and they were unchanged. Own power rose to 29.39 mW,
  setup at SS fell to +132.0 ps in the flow and 25,148 cells were placed (2.2% over 24,616).
- ``top-63``: leaves allowed 45 ps of slew, as in ``top-56``, at both levels, so that the partition
  (``lane-31``) changed too. The tree had 312 ``clk_core`` buffers against 431, and own power fell
  to 29.02 mW, under the target, with 24,525 placed cells and setup at SS +161.5 ps. But the latest
  ``clk_core`` sink was 589.5 ps at SS (``u_sequencer.sent[6]``), over the 585 ps target, with
  86.9 ps of skew: a BUFx8 in the middle of the tree drove 23 leaf buffers, 53 fF, at 96.5 ps of
  slew, and its leaves took 73 ps each.
- ``top-64``: the same leaves at the top alone, with the partition of release 1.3, and tree buffers
  whose slew at SS exceeded 60 ps sized up after the tree was built. At the tree stage none did,
  since the estimate there reads lower than extraction. Own power was 29.15 mW. The insertion check
  rebuilt the top from synthesis on the same files, and that build differed from the first
  (24,957 placed cells, setup at SS +95.4 ps); the cause was not found. Its latest ``clk_core``
  sink was 591.7 ps, the histogram table's clock pin, with 85.4 ps of skew.

Fewer leaves lower the top's own power by up to 0.3 mW but spread the arrivals, and none of these
attempts met the power and the 585 ps target together.

Power closed
------------

The power check of sign-off, run alone, reports the top without its partitions, so its figure is
the top's own power directly. Its class table for the first release build (``top-61``) against
release 1.3 put the difference in the clock tree (1.993 against 1.708 mW, 528 cells against 355) and
the clock gates (0.289 against 0.213 mW, 64 of them sized to SLVT ICGx8DC). A leaf BUFx8 draws about
1.3 uW of internal power, and the compact rows had let the builder use 224 of them where 95 had
served. The runs below were built from the files of ``top-61`` at six threads (``top-70`` at four
and six) and read as in the rest of this record, with ``make check-flat-timing`` for flat timing.

- ``top-66``: clock gates kept out of SLVT, and a repair scene that bounds the clock crossings at
  SS (see below). The scene was read before the tree was built, while the clocks were ideal, so the
  repair at the tree stage read -423 ps on it and sized 1,097 registers up to SDFHx4. 29.51 mW, latest
  ``clk_core`` sink 592.1 ps.
- ``top-67``: in addition the leaves of ``top-63`` at 45 ps, and any tree buffer over 45 ps in the
  placement estimate sized up once the tree is built (15 buffers). 273 leaf buffers on ``clk_core``
  against 379, 29.06 mW, latest sink 583.4 ps, but the same sized-up registers.
- ``top-68``: the crossing scene read after the tree is built. 28.99 mW with 24,325 placed cells.
  The latest sink was 585.5 ps (``u_histogram.best_tally[1]``, whose leaf BUFx8 drove 34 registers
  at 44 ps), 0.5 ps over the target, and flat setup at FF was +312.8 ps, 0.6 ps over its bar.
- ``top-69``: a scene at FF that held setup of both clocks at 318 ps. The repair reached neither
  (302 ps at the tree stage), and setup at SS fell to +118.9 ps. Taken back.
- ``top-70``: mean targets of 518 and 515 ps gave the chain of ``top-68``, 11 buffers and 524.2 ps,
  because each buffer adds about 25 ps at SS. Built at four and at six threads, the final DEFs were
  the same byte for byte and those of ``top-68``.
- ``top-71``: ``clk_core``'s target at 505 ps gave 10 buffers and a 500.0 ps mean, and the latest
  sink fell to 556.4 ps, but the port register ``u_reset_ctrl.core_port_open`` came to 493.3 ps,
  under the 495 ps bound. Taken back.
- ``top-72`` and ``top-73`` (tree stage only): the two clocks built in two calls, so that ``clk_fab``
  kept the builder's own aim, left registers at 830 ps of slew; the 45 ps given as a clock-path
  transition limit of ``clk_core`` alone made the builder aim at 34.5 ps, with 524 leaves. Both were
  taken back.
- ``top-74``: the chain's last buffer, which drives the root's 8 fF, as a BUFx8. The root's edge had
  been 34 ps from a BUFx4. ``clk_core`` took 11 buffers at a 514.8 ps mean, the latest sink fell to
  575.8 ps and own power was 29.00 mW, but flat setup at FF was +307.4 ps, under its 312.2 ps bar.
  The path runs from ``fab_out_ready`` through twelve cells to ``fab_out_data[62]``, whose clock
  arrives 44 ps before that of the budget's reference register at FF, derates included, and the
  repair, which aims at SS, left it as placed.
- ``top-75``: a scene at FF that raises ``clk_fab``'s setup uncertainty by a 315 ps floor less the
  margin. The repair brought those paths to +314.0 ps in the flow.

==================================  ============  ============  ============  ============
Figure                              ``top-61``    ``top-68``    ``top-74``    ``top-75``
==================================  ============  ============  ============  ============
own power (mW)                      29.34         28.99         29.00         29.02
clock tree, clock gates (mW)        1.993, 0.289  1.728, 0.190  n/r           1.730, 0.190
leaf buffers, ``clk_core``          379           273           273           273
latest ``clk_core`` sink, SS (ps)   576.4         585.5         575.8         579.7
port registers, ``clk_core`` (ps)   504.2         519.0         n/r           511.4
placed cells                        24,668        24,325        n/r           24,933
flat setup SS / FF, func (ps)       +158.1/+318.3 +149.6/+312.8 +143.3/+307.4 +144.0/+319.3
flat hold SS / FF, func (ps)        +30.6/+4.6    +26.2/+3.5    +26.8/+2.7    +26.5/+3.7
flat setup SS, shift (ps)           +815.0        +816.7        +827.5        +805.8
==================================  ============  ============  ============  ============

n/r: not read. ``top-75`` is the layout of the release. Its hold buffers rose to 2,190 (2,095 in
``top-61``), within the cell count's allowance.

The clock crossings
-------------------

The top's shift setup at SS had fallen from +674.4 to +651.4 ps, set by the 1.0 ns bound on the
fabric FIFO crossing from ``u_out_fifo.g_word[1].word[64]`` through six cells to ``fab_out_last``,
whose data path took 332.8 ps. The repair aims at its 115 ps margin and left the path alone. A repair
scene at SS now bounds the crossings to 320 ps plus the margin, so the repair keeps every crossing
within 320 ps. In ``top-75`` the flow's shift setup at SS is +741.4 ps, still set by that crossing,
whose data path now takes 242.6 ps with its register in LVT and its gates in SLVT.

Not checked here
----------------

Power was read on ``top-55``, ``top-57``, ``top-58``, ``top-62`` to ``top-68``, ``top-74``,
``top-75`` and the releases alone. Crosstalk, current
density and antennas are unchecked as in release 1.3.
