Bench: credits and find contexts against the cycle budget
=========================================================

The first complete RTL, at 8 find contexts and 4 credits on each crossbar port, ran the sustained
workload in 28,223 cycles, 6% under the 30,000 of the requirement, against the reference model's
26,296 for 8 contexts. The difference came from the crossbar ports: a credit returns about seven
cycles after its message leaves, so with four credits a lane that sends remote finds stalls for three
cycles in seven. The plan asks for receive buffers at least as deep as the credit round trip, which
four did not meet.

Both port credits went to 8, with the receive buffers to match, and ``OUTSTANDING_FINDS`` to 12, the
value nearest the planned partition size within the accepted range (commit "Twelve find contexts per
lane and eight crossbar credits each way").

==========================  ===========  ===========
Workload run                before       after
==========================  ===========  ===========
``OUTSTANDING_FINDS``       8            12
crossbar credits each way   4            8
``workload_cycles``         28,223       25,441
margin to 30,000            5.9%         15.2%
bench runs passing          12 of 12     12 of 12
==========================  ===========  ===========

The top's synthesized logic grew with the deeper buffers. The later narrowing of the partition's
ports to 12-bit local indices more than recovered it (20,136 cells against 23,201).
