ccu_top: shorts at the partitions' pins
======================================

The first detailed route of the top stopped with 1,665 violations, all but two of them M3 shorts at
the south edges of the four partitions::

   violation type: Short
   	srcs: net:_10843_ inst:g_lane\[0\].u_lane
   	bbox = (76.5360, 60.4570) - (76.5540, 60.5170) on Layer M3
   [WARNING DRT-9910] 1665 violations are left after 7 rounds; this layout does not close.

The partition's abstract closed every layer that the partition uses over its whole outline, from
23 nm below its edge, and so covered its own pins. Each wire that entered a pin from the south
touched that obstruction. The abstract now keeps the partition's real shapes within 1 um of its
edge and closes the rest, so the pins and the gaps between them are open to the top's router. The
interior stays closed on M1 to M5, and the top crosses the partitions on M6 and M7 alone.

==========================  ==================  ====================
Partition abstract          closed to the edge  real shapes at edge
==========================  ==================  ====================
router violations           1665                0
M3 shorts at partitions     1660                0
==========================  ==================  ====================
