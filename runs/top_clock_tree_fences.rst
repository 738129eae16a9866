ccu_top: clock tree behind the placement fences
===============================================

The first tree of the top spread clk_core over 277 ps, with 324 ps of slew at some registers::

   [INFO CTS-0901]  Latency 130.0 - 407.0 ps, skew 277.0 ps, largest slew at a register 324.0 ps

The latest registers were the words of the outgoing fabric FIFO, in the north band. The leaf buffer
that drives one word stood at (146, 51) um in the south band, 110 um from its 22 loads, so its wire
alone took 103 ps. The north band and the crossbar column were fences, and the legalizer keeps
every cell outside a fence's group out of it, so neither the tree's buffers nor the later repair and
scan-enable buffers could stand beside the fenced registers. The scan enable reached the FIFO
registers with 688 ps of slew.

The fences now go after global placement, which is all that they are for. The fenced cells stay
where the placer put them, and buffers added later can stand among them.

The same run showed shift setup misses of up to 5.6 ns. The flow had timed shift with scan_en free
so that the gated registers would be timed, and this brought in paths from the scan_en port to the
clk_fab registers under the 1 ns bound between the clocks, which sign-off never times. Shift is now
timed with scan_en held at 1, as in sign-off, and the scan inputs of gated registers get their hold
repair in func, on the same tree.

============================  =============  =============
clk_core at CTS               fenced         fences gone
============================  =============  =============
tree latency (ps)             130 to 407     98 to 249
tree skew (ps)                277            150
largest slew at a flop (ps)   324            45
clk_fab tree skew (ps)        130            26
============================  =============  =============

The remaining spread of the tree is the partitions' clock pins, which the tree builder sets early
by the partitions' own insertion delay. Measured at the flops of every level it is the skew of the
table in ``top_routed.rst``.
