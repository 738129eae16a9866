ccu_top: bump feed and upper straps
===================================

The whole run ``top-6`` fed the top's supply only where sign-off finds block pins, at the ends of the
M8 straps on the east and west die edges, and read 19.0% of static drop on VDD and 18.6% on VSS. The
specification now states the bump plan (Power grid): each rail has a 16 um pad every 43.2 um in x
and y, the two rails in a checkerboard, and each pad is given to the drop analysis as nine points
along the M9 strap under it (R13). ``scripts/bump_sources.py`` writes the points from the final DEF
into ``signoff/ccu_top.bumps.toml``, and ``make check-bumps`` compares the two.

With the bumps on the first grid (M8 and M9 straps 1.6 um wide at 21.6 um, run ``top-7``, sign-off
``--only ir``) the drop was still over the top's 2% share, worst at the staging RAMs on the south
edge::

   fail drop/VDD: 3.2404 % (at most 2), 22.7 mV at u_edge_stage.g_slot[1].u_ram.u_macro (60.708, 13.92)
   fail drop/VSS: 5.069 % (at most 2), 35.5 mV at u_edge_stage.g_slot[1].u_ram.u_macro (60.708, 13.92)

Two causes showed in the voltage map. Cells in the south band dropped 9 mV (VDD) to 19 mV (VSS)
between bumps, because the straps are thin (M9 is 0.4 Ohm a square) and ended 14 um short of the
north edge, which left room for only three VSS bump rows. The staging RAMs dropped another 13 to
16 mV below the cells beside them, since only two 0.12 um M5 straps of each rail crossed their M4
supply stripes. M8 and M9 are now 2 um wide, the layers' limit, at 10.8 um for each rail and run to
the die edge, which gives both rails four bump rows of eight pads. The RAMs get their own M5 straps at
1.08 um.

==========================  ===================  ===================  ===================
Top, static drop            ``top-6``            ``top-7``            ``top-8``
==========================  ===================  ===================  ===================
feed                        M8 strap ends        32 VDD, 24 VSS pads  32 pads a rail
M8 and M9 straps            1.6 um at 21.6 um    1.6 um at 21.6 um    2.0 um at 10.8 um
M5 over the RAMs            5.4 um pitch         5.4 um pitch         1.08 um pitch
VDD                         19.0%                3.24% (22.7 mV)      1.39% (9.75 mV)
VSS                         18.6%                5.07% (35.5 mV)      1.35% (9.47 mV)
==========================  ===================  ===================  ===================

In ``top-7`` and ``top-8`` the partitions drew no current, since sign-off takes a hardened block's
power from its own run only when the ``levels`` check reads that run. The whole run ``top-9``, on the
LVT build (``runs/flop_vt.rst``), gave each partition the 15.5 mW of ``lane-5`` and failed::

   fail drop/VDD: 2.3559 % (at most 2), 16.5 mV at g_lane[2].u_lane (200.444, 61.088)
   fail drop/VSS: 2.3794 % (at most 2), 16.7 mV at g_lane[2].u_lane (200.429, 60.978)

The current map shows where: the analysis enters a partition's current on its M5 pins along the
row through its centre (y = 102.6 um), and most of it leaves through the ten M5 to M6 crossings of
the nearest M6 strap, 1.4 to 1.9 mA each through a 0.12 um strap and a few cuts. A real partition
spreads its current over all 190 crossings, so this is a pessimistic reading, but the crossings are
the weak part of the grid either way. Three changes were judged by ``--only ir`` runs on this
build, each adding to the one before:

==========================================  ====================  ====================
Top, static drop, partitions at 15.5 mW     VDD                   VSS
==========================================  ====================  ====================
``top-9``: as ``top-8``                     2.36% (16.5 mV)       2.38% (16.7 mV)
``top-10``: M8 and M9 at 5.4 um pitch       2.11% (14.8 mV)       under 2%
``top-11``: M6 straps 0.576 um wide         2.05% (14.3 mV)       under 2%
``top-12``: partition's M5 pins 0.312 um    1.13% (7.9 mV)        1.01% (7.1 mV)
==========================================  ====================  ====================

``top-10`` and ``top-11`` read the partition's power from ``lane-5``. The partition was rebuilt for
``top-12``, which no run of its own had judged yet, so that run was given the partition's power as
15.6 mW by hand in a scratch copy of the configuration. All three are kept: wider M6 straps and
M5 pins give more cuts at each crossing, and the denser M8 and M9 lower the spread between bumps.
The whole runs ``lane-6`` and ``top-13`` are on this grid, and the top's reads, with the partitions'
power from ``lane-6`` (items of its report)::

   drop/VDD  1.1329 % (at most 2), 7.93 mV at g_lane[2].u_lane (200.459, 61.088)
   drop/VSS  1.0087 % (at most 2), 7.06 mV at g_lane[2].u_lane (200.429, 60.978)

The partition's own drop in ``lane-6`` is 0.29%. Current density is not judged by sign-off and was
not checked.
