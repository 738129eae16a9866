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

The release's own run and its figures are in the release record (``runs/release_1_5.rst``).
