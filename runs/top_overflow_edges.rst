ccu_top: the 39 overflow edges of global routing in top-13
==========================================================

Global routing of ``top-13`` ends with 39 gcell edges over their adjusted capacity, and the router
closes every one of them. The figures below are read from the global-route stage's log and from
its congestion report after repair (``reports/5_1_congestion_after_repair.rpt``) in the build of
``top-13``, repeated on 2026-12-23 with equal results::

   [INFO GRT-9038] Overflow: 47 tracks on 47 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 39 gcell edges exceed the adjusted capacity by 40 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (245.1, 33.1) (247.4, 35.3) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

Where they lie
--------------

The report lists 38 boxes, every one of them horizontal congestion of one or two tracks. They form
four groups, each at a row of pins:

=========================================  =====  ===========  ==================  ===============
Place                                      boxes  over by      x (um)              y (um)
=========================================  =====  ===========  ==================  ===============
pin band under the partitions' south edge  15     17 tracks    129.4 to 258.8      43.9 to 49.6
pin edge of staging RAM slot 3             9      9 tracks     100.9 to 101.5      1.7 to 23.9
pin edge of staging RAM slot 0             2      2 tracks     30.8 to 31.4        8.0
pin edge of the histogram table            12     12 tracks    245.1 to 257.1      9.7 to 14.3
=========================================  =====  ===========  ==================  ===============

The partitions stand with their lower edge at y = 49.68 um and all their ports on that edge, so the
first group is the band where the crossbar's wires turn into the partition pins. Thirteen of its 15
boxes lie under ``g_lane[3]`` (x from 235.3 um), the other two under ``g_lane[1]`` and ``g_lane[2]``.
The staging RAMs (``fakeregfile_64x64``, 8.36 um wide, pins on one long side) stand on the south
edge with their pins facing the logic: slot 0 is flipped, so its pin edge is at x = 32.4 um, and
slot 3's is at x = 101.4 um. The histogram table's pin edge is at x = 245.4 um. Each group is a
pin field whose horizontal wires leave the macro or partition through a few gcells.

Before timing repair the horizontal layers held the overflow as follows (the report after repair
does not split it by layer)::

   M2             1026829         74332            7.24%             1 /  0 /  3
   M4              943765        136498           14.46%             1 /  0 /  6
   M6              787100         96450           12.25%             1 /  0 / 38

Why detailed routing clears them
--------------------------------

Global routing counts against a capacity that the layer adjustments have reduced by 25 to 33%
(its resource table: M2 1,418,587 tracks, 1,026,829 after derating). An edge over that figure by
one or two tracks still has free tracks, as GRT-9010 states for all 39, and no edge is short of
real tracks. Detailed routing works on the real tracks and closed the signal layers in its fifth
pass of ``top-13``::

   [INFO DRT-0199]   Number of violations = 63.
   ...
   [INFO DRT-0195] Start 4th optimization iteration.
       Completing 100% with 0 violations.

The router's own check then lists 187 spacing violations on M8 and M9, which carry only the power
grid and no signal wire; its report places each at a full-height strap ("pins or wires hemmed in by
obstructions or supply wires"). The sign-off deck reads no violation there: ``drc`` of ``top-13``
passes with a count of 0, and ``routing`` passes. The cause of the router's 187 was not traced
further.

What was not done
-----------------

No run with wider channels or moved macros was made to remove the 39 edges, because the router
closes them and sign-off's ``routing`` and ``drc`` checks pass.
