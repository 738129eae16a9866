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

``top-59`` repeats ``top-55`` on the final files, with the same result. The release keeps it, and
the top's own power stays open in signoff/pending with its best figure, 29.33 mW for a layout that
holds every other target (29.01 mW on ``top-58``, which fails two).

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

Fewer leaves lower the top's own power by up to 0.3 mW but spread the arrivals, and no attempt met
the power and the 585 ps target together. The release keeps ``top-59``'s layout, and the top's own
power stays open with its figure of the release, 29.34 mW.

Not checked here
----------------

Power was read on ``top-55``, ``top-57``, ``top-58`` and the release alone. Crosstalk, current
density and antennas are unchecked as in release 1.3.
