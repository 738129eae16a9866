Top: spacing of the M8 and M9 supply straps
===========================================

The router's final check of the top's route stage counted 187 ``Metal Spacing`` markers in the
release 1.1 layout, each between a VDD and a VSS strap of the mesh on M8 or M9 and each as long as
the die (``top-20``, ``build/ccu_top/pnr/reports/5_2_route_drc.rpt``)::

   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (0.0000, 3.0000) - (341.2800, 3.7000) on Layer M8

The rule is the spacing table of M8 and M9 in the kit's technology LEF, which the router applies.
Below a width of 0.5 um the spacing is 0.04 um at any parallel run, but wires of 0.5 um or more need
0.5 um, and wires of 1 um or more need 1 um, once they run side by side for 1.8 um or more:

=============  ===========  ===========  ===========  ===========
width (um)     run 0        run 0.4      run 1.2      run 1.8
=============  ===========  ===========  ===========  ===========
below 0.5      0.04         0.04         0.04         0.04
0.5            0.04         0.04         0.04         0.5
1.0            0.04         0.04         0.04         1.0
=============  ===========  ===========  ===========  ===========

The straps were 2 um wide with 0.7 um between a VDD and a VSS strap at a pitch of 5.4 um for each
rail, so every neighbouring pair broke the 1 um rule over the whole die: 62 gaps on M8 and 125 on
M9. Sign-off's DRC deck and its routing check both passed these straps, and neither report names a
wide-metal spacing on M8 or M9, which was not examined further. The straps broke a rule of the
kit's technology LEF, so the fix is in the strap definition.

The straps are now 1.7 um wide and 1 um apart, at the same pitch and on the same centre lines
(``flow/ccu_top/pdn.tcl``), so the bump feed points of ``signoff/ccu_top.bumps.toml`` stay on them
unchanged (``make check-bumps`` matches). In pdngen the offset places the strap's centre line, so
the first trial (``top-21``), which moved the offset to keep the strap's edge, moved every centre
line by 0.15 um and failed ``make check-bumps``. The M8 to M9 vias take 15 by 15 cuts where they took 17
by 18, and the M7 to M8 vias 22 by 7 where they took 26 by 7.

==========================================  ===============  ===============
Top layout                                  2 um, 0.7 um     1.7 um, 1 um
==========================================  ===============  ===============
router's final markers                      187              0
sign-off DRC                                0                0
setup WNS, SS, func                         +120.9 ps        +120.6 ps
hold WNS, FF                                +12.2 ps         +12.1 ps
standard-cell area                          5,610.7 um2      5,610.4 um2
==========================================  ===============  ===============

The left column is ``top-20``, a whole sign-off of release 1.1 repeated on this machine, and the
right column is ``top-22`` (layout trial with these straps and sign-off's placement, grid, routing,
power, IR, DRC, slack, clock and electrical checks, all passing). The trial's IR figure is not
comparable, because its sign-off ran without the partition's own run and so left the four
partitions' 62 mW out of the drop (``top-23``, 30.7 mW in all against 93.0 mW in ``top-20``). The static drop with these straps is that of the release 1.2
runs (``runs/release_1_2.rst``).
