ccu_lane: first route and sign-off run
======================================

The first routed partition left ten router violations on M3 along the south edge. Each M5 strap
pair drops a via stack onto the VSS rail that runs along the die edge, and a port pin placed under
a pair touched the stack's M3::

   violation type: Short
   	srcs: net:xreq_in_data[10] net:VSS
   	bbox = (16.4880, 0.0000) - (16.5060, 0.0170) on Layer M3

The pin placement now leaves out 1 um around every strap pair on the south edge, and the route
closed with no violation.

The whole sign-off run then failed electrical on 133 ports that met logic with no buffer. The
placement now buffers every port before its first repair, and the scan stitch puts a buffer behind
each scan input, as it already did ahead of each scan output. The rest of that run failed on the
register-transfer side only (unread inputs of the partition, the testbench's gate-level runs and
mutants), which the layout does not touch.

==========================  =============  ===============
Figure                      first route    pins moved
==========================  =============  ===============
router violations           10             0
setup slack, SS (ns)        0.143          0.160
hold slack, FF (ns)         0.012          0.015
port_buffers (electrical)   133 ports      passed
cell area (um2)             1273.7         1309.6
==========================  =============  ===============

The second column is the recorded run of ``runs/signoff.csv``. Its cell count also moved with the
RTL of the partition, which changed between the two runs.
