ccu_lane: hold after extraction
===============================

The final stage of the first routed partition reported -5.05 ps of hold at FF, with 23 ps of
negative total on scan paths inside the remote queue, where global routing had read 15 ps. The
sign-off run on the same layout read 11.6 ps. The final stage extracted the routed wires for the
first corner only, so its FF scene was timed without them. It now writes the parasitics and reads
them back for both corners, and the same layout then reads 18.3 ps.

The route stage also repairs timing once more on the extracted design after detailed routing, with
the stage's setup and hold margins, and routes again what the repair moved. On the partition this
added 218 hold buffers, resized 84 cells and left no router violation. Because the flat timing at
the top reads hold inside a partition a few ps worse than the partition alone, the extra margin is
kept.

=======================  =================  =================
Hold at FF (ps)          before             after
=======================  =================  =================
global route estimate    15.0               15.0
final stage report       -5.05              18.3
sign-off                 11.6               15.3
=======================  =================  =================

The sign-off figures come from two runs between which the partition's RTL also changed.
