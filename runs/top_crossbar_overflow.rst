ccu_top: crossbar column overflow at global route
=================================================

Global routing of the top failed with the crossbar fenced to a column one partition wide under the
middle channel::

   [INFO GRT-9038] Overflow: 78205 tracks on 28910 gcell edges, 13203 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

The die was 18% used, but the overflow lay along the column's east edge and next to the histogram
table, which stood against that edge. The column held the crossbar's registers for all four
partitions at the placer's density of 0.6, and every port of the partitions ran into it.

A column two partitions wide, with the table moved 20 um further east, still read 197% of the
routing capacity at its edge. Without the fence, at the same density, the placer puts the crossbar's
logic under the partitions that it serves and global routing closes. The table now stands under the
east partition, its pins facing west.

=============================  ==============  ==============  ==============
Crossbar placement             column, 1 wide  column, 2 wide  no fence
=============================  ==============  ==============  ==============
worst gcell (share of room)    438%            197%            106%
edges over capacity            13203           2342            52
global route                   failed          congested       closed
=============================  ==============  ==============  ==============
