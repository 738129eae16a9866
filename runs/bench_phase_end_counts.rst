Bench: a link phase ended before its last counts
================================================

The testbench run ``+test=reset_core +seed=2`` failed on a STATUS reply taken in the final compress::

   BENCH FAIL: core reset in phase 6: STATUS in phase 6: OUT_OF_TILE 43, expected 46

The filter reads drained one cycle after it has classified its last edge, while that edge's count
still stands two registers away from the sequencer's status counter, and the counter shows a new
count two cycles later. In this run the last edges of pass 2 were out of the tile, every other end
condition was already true, and the phase moved on with three edges not yet counted. The DONE
packet was right, because the counter settles long before the output ends, so only a STATUS reply
in the first cycles of the final compress could see it.

The sequencer now ends a link phase only after four quiet cycles in which every end condition holds
and no count is moving towards a status counter (commit "End a link phase only after its last counts
reach the status counters").

=====================  ===============  ===============
Run (signoff bench)    before           after
=====================  ===============  ===============
runs passing           15 of 16 items   16 of 16 items
workload cycles        28,223           28,233
=====================  ===============  ===============
