Both levels: an ECO stage on the routed database
================================================

Each level now passes from routing to its final database through the stage ``5_3_eco``. It reads
``5_2_route.odb``, extracts the routed wires and times SS and FF in func and shift. Setup, hold,
slew, capacitance and fanout are repaired with the dont-use list and the route stage's margins
(setup 20 ps, hold 15 ps in ``ccu_lane`` and 10 ps in ``ccu_top``), but only where a margin or a
limit is missed, so that a layout that meets them all is not routed again. Registers, lockup
latches, clock trees and port nets are held by dont_touch, and ``scripts/check_eco.py`` compares
them with the routed DEF after the stage.

In runs ``lane-9`` and ``top-15`` the stage found nothing to repair at either level. It added,
resized, removed and moved no cell and rerouted no net, and its DEF equals that of ``5_2_route``
byte for byte. This is expected, because the route stage already repairs on extracted wires. The
final DEF, netlist and SPEF of both levels and the partition's LEF and Liberty views are identical
to those of the build before, and slack and electrical sign-off read the recorded figures again. From ``reports/5_3_eco_changes.rpt`` of the top::

   repair asked for: nothing (setup at least 20.0 ps and hold at least 10.0 ps at every scene, no pin over a limit), so nothing was placed or routed
   cells added 0, resized 0, removed 0, moved 0; nets rerouted 0 of 38359
   scene      setup before   setup after   hold before    hold after
   ss               120.10        120.10         33.82         33.82
   ff               284.02        284.02         12.24         12.24
   kept from repair: 7453 registers and latches, 450 clock tree cells, 452 clock nets, 543 port nets

================================  =======================  =======================
Sign-off, slack and electrical    ``lane-6``, ``top-13``   ``lane-9``, ``top-15``
================================  =======================  =======================
``ccu_lane`` setup at SS, func    +144.1 ps                +144.1 ps
``ccu_lane`` hold at FF           +15.5 ps                 +15.5 ps
``ccu_top`` setup at SS, func     +120.9 ps                +120.9 ps
``ccu_top`` hold at FF            +12.2 ps                 +12.2 ps
``ccu_lane`` placed cells         11,074                   11,074
``ccu_top`` placed cells          37,146                   37,146
``clk_core`` latest sink at SS    558 ps                   558.3 ps
================================  =======================  =======================

Flat timing across the levels passes in both modes, with hold at +11.5 ps at FF.

The route stage's repair command belongs to the placer alone, so it moved to the hook
``tools/hooks/route_repair.tcl``, which ``route.tcl`` sources. The route stages rerun with the hook
(``lane-7``, ``top-14``) gave DEFs identical to those before: 11,892 and 39,056 components, setup
+134.1 and +120.1 ps at SS, hold +16.1 and +12.2 ps at FF.

The path that does repair was tried once on the partition (``lane-8``), in a scratch folder, with
the hold margin raised to 22 ps. The stage added 758 hold buffers and resized 184 cells, moved no
other cell, and rerouted 1,799 nets with no router violation. Hold at FF rose from +16.1 to
+22.8 ps and setup at SS fell from +134.1 to +133.8 ps. The kept check refused the result::

   FAIL 1 kept objects changed:
     port net scan_in[4] changed wiring

The router rewires neighbours of the nets it routes, dont_touch or not. Until kept nets are held
off its way, a stage that does repair will stop at this check. The record "Both levels: the ECO stage holds the
clock and port nets as routed" finds a resized port buffer behind this refusal and holds the kept
nets off the router's way.

``make check-stage-cells`` now runs the cell-list check on every netlist. The clock tree, global
route and route stages write theirs for it, and their databases stay as they were. Every netlist
passes::

   ccu_lane  synth         cells   8865  off-list    0  SLVT   0.5%  PASS
   ccu_lane  3_place_scan  cells   9558  off-list    0  SLVT   4.3%  PASS
   ccu_lane  5_3_eco       cells  11074  off-list    0  SLVT   0.3%  PASS
   ccu_top   3_place_scan  cells  24659  off-list    0  SLVT   3.9%  PASS
   ccu_top   5_3_eco       cells  37146  off-list    0  SLVT   2.5%  PASS

The floorplan and power grid stages write no netlist and are not checked. Of sign-off only slack and
electrical were run, and ``make signoff`` as a whole was not.
