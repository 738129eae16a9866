Both levels: the ECO stage holds the clock and port nets as routed
==================================================================

The ECO stage now repairs and reroutes while the wiring of every clock net and port net stays as
routed, so that a stage that does repair passes the kept check. Runs ``lane-11`` and ``top-17``
raised the hold margin to 22 ps at both levels, through ``ECO_HOLD_MARGIN`` in the environment of
``make eco-lane`` and ``make eco-top`` in a scratch build folder. Runs ``lane-12`` and ``top-18``
reran the stage at the committed margins.

Cause
-----

The earlier trial on the partition (``lane-8``, in the record "Both levels: an ECO stage on the
routed database") was refused on ``scan_in[4]``. Its log and DEFs show two causes.

* Repair resized the port buffer ``scan_in_buffer_4`` from ``BUFx2_ASAP7_75t_L`` to
  ``BUFx4_ASAP7_75t_R`` and placed it one row up, at ``( 47898 540 ) N`` for ``( 47898 270 ) FS``.
  The port net's pin moved with it, so its wire was cleared and routed again. The port net was
  dont_touch, but the cell on it was not.
* The detailed router moves routed neighbours to make way during its repair of violations. In that
  trial it rerouted four nets with no changed cell on them, none of them kept. At a 30 ps margin
  (1,737 buffers) with the port cells kept, it rerouted 31 such nets, among them the clock trunk
  ``clknet_0_clk_core``, whose branch end near (22.5, 68.4) um moved by 0.19 um. A wire probe
  before and after each router showed the change in the detailed route, not in the incremental
  global route. The router offers no option that forbids this, and dont_touch does not bind it.

Fix
---

The cells on port nets are kept from repair, like the registers and the clock tree cells. Before
the incremental global route, the wire of every kept net is detached from it, the net is made
special and its shapes are laid as special wiring, which the routers leave alone. After the
detailed route the special wiring is taken off and the original wire is attached again, so that
its DEF statements are those of the routed layout.

A special net loses its non-default rule. Held plainly, the clock nets had new wires inside their
double spacing at 4 places in the partition and 114 at the top. Their shapes above M1 are therefore
laid as blockages with the rule's spacing, except where they meet a port or macro pin. Where the
router's final count still meets a blockage, mostly against another held net that the routed layout
had placed that close, that net's blockages on the layer become special wiring and the router runs
again. At the top this took two further routes for 12 nets and layers. Widening the special shapes
instead gave 76 router violations and 102 nets moved aside in the partition, and blockages laid over
the special shapes gave 592, so neither was kept.

The stage now counts design rule violations of the whole layout before the repair and after the
wires are attached again, and stops on any new one. The top's routed layout carries 187 older
violations, between the VDD and VSS straps on M8 and M9, which the route stage reports as well.
``make test-eco-rules`` shows the check refusing a routed partition with one buffer laid on
another (9 new violations). Rerouted nets are now counted by their encoded wire, which also finds a
wire moved at equal length, so the counts run higher than those of ``lane-8``.

Results
-------

From ``reports/5_3_eco_changes.rpt`` of the partition's trial::

   repair asked for: hold 16.1483 ps at ff; hold 16.1483 ps at shift_ff
   cells added 759, resized 182, removed 0, moved 0; nets rerouted 1829 of 12147, 9 of them moved aside
   kept from repair: 1719 registers and latches, 71 clock tree cells, 72 clock nets, 274 port nets, 276 port cells

and from the stage's log and the kept check::

   design rule violations: 0 before the repair, 0 after it, 0 new
   ECO KEPT PASS

The top's trial added 5,595 ``BUFx2_ASAP7_75t_R`` and 2 ``BUFx4_ASAP7_75t_R``, resized 1,272
cells and moved 27. It rerouted 13,319 of 43,956 nets, 375 of them moved aside, and passed the kept
check with 187 violations before and after and none new.

==================================  ============  ============  ============  ============
Figure                              ``lane-8``    ``lane-11``   ``top-15``    ``top-17``
==================================  ============  ============  ============  ============
Hold margin                         22 ps         22 ps         10 ps         22 ps
Hold buffers added                  758           759           0             5,597
Cells resized                       184           182           0             1,272
Setup at SS, func (ps)              +133.8        +133.95       +120.10       +119.75
Hold at FF, func (ps)               +22.8         +22.85        +12.24        +22.19
Router violations at the end        0             0             187           187
New violations after the stage      not checked   0             0             0
Kept check                          FAIL          PASS          PASS          PASS
==================================  ============  ============  ============  ============

The slack figures are the stage's own, on extracted wires, before the repair (``lane-9``,
``top-15``) and after it. The top's 187 router violations stand at the end of the route stage's log
of the release build too, although the table of runs records 0 for ``top-15``. The partition's final stage of ``lane-11`` reads the same: setup
+133.95 ps at SS and hold +22.85 ps at FF.

Sign-off of the partition's trial, after its final stage and GDS, passed routing, drc, slack and
electrical (``--only``). Slack read setup +144.0 ps and hold +22.3 ps, against +144.1 and +15.5 ps
in ``lane-9``. The drc check ran its deck on 36 of the die's 55 windows, and its routing check held
non-default nets to the LEF's spacing only.

At the committed margins (``lane-12``, ``top-18``) the stage reports "the layout is unchanged" at
both levels, and both ``5_3_eco.def`` are byte for byte those of ``5_2_route`` and of the release
build.

Open
----

The top's trial was not taken past the ECO stage, and no sign-off ran on it. Of the partition's
sign-off only routing, drc, slack and electrical were run. Held nets whose blockages were eased keep only the LEF's spacing on that layer,
and the router's own check of the finished layout found no metal inside a non-default spacing at
either level. The stage reads ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` from the environment,
which the stage's content stamp does not see, so a trial must run in a build folder of its own.
