Hand-off to chip integration
============================

``make handoff`` was run on the build whose final layouts are those of the whole runs ``lane-6`` and
``top-13`` (sign-off setup slack 0.121 ns and hold slack 0.012 ns at the top, as recorded).
Synthesis ran again from its content stamp and gave the same netlists, so every layout stage
reported its inputs unchanged. The views of the top and the new SDC sessions of both
levels ran, and the hand-off was written to ``build/handoff``:

==================================================  ==================================================
File                                                Written from
==================================================  ==================================================
``ccu_top.gds``, ``ccu_lane/ccu_lane.gds``          final GDS of each level (top with the four
                                                    partitions merged, SRAMs as boxes)
``ccu_top.lef``, ``ccu_lane/ccu_lane.lef``          views of each level's final database
``ccu_top_{ss,tt,ff}.lib``, ``ccu_lane_...lib``     views, one corner a session
``ccu_top.{func,shift}.sdc``, ``ccu_lane....sdc``   ``flow/ccu_*/sdc.tcl``, new
``ccu_top.v``, ``.spef``, ``ccu_lane/...``          final netlist and parasitics of each level
``scripts/yield_cells.py``, ``check_cells.py``      the project's scripts
``README.rst``                                      ``views/README.rst``
==================================================  ==================================================

The merged ``ccu_top.gds`` has one top cell, ``ccu_top``, with four instances of ``ccu_lane``, whose
118,910 shapes are those of ``ccu_lane.gds``. The earlier hand-off held copies of
``constraints/*.sdc``, which source the sign-off helper by its absolute path. They are gone, and
``make handoff`` now removes any file of the folder that it does not write.

Constraints
-----------

Each hand-off SDC is written by ``write_sdc -mode`` in a session loaded as the final stage is (both
corners, both modes, constraints read before the parasitics). Every port delay carries its reference
register, for example::

   set_input_delay 625.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_label_out.g_slot[1].stored[100]$_DFF_P_/CLK}] [get_ports {label_ready}]

``make check-handoff-sdc`` read all four files in OpenSTA with only their level's netlist and Liberty
(and the partition's hand-off Liberty for the top): no ``source``, ``proc`` or absolute path, and no
message while read (``ccu_top``: 2 clocks, 339 inputs, 206 outputs; ``ccu_lane``: 1 clock, 161 inputs,
114 outputs). ``make test-check-handoff-sdc`` showed it refusing ``constraints/ccu_lane.func.sdc``
(``FAIL a source command``) and a hand-off SDC with ``scan_en`` renamed (``Warning 366 ... port
'scan_enable' not found``).

Flat timing
-----------

``make check-handoff-timing`` ran ``scripts/flat_timing.tcl`` inside ``build/handoff`` on its netlists,
parasitics and SDC, with the kit's standard-cell and SRAM Liberty as the only outside input, and
compared it with the same script on the build tree and ``constraints/ccu_top.*.sdc``. Worst and total
slack in ps:

======  ======  ======  ==================  ==================  ======
Mode    Corner  Check   Build tree          Hand-off folder     Equal
======  ======  ======  ==================  ==================  ======
func    SS      setup   126.53 / 0.00       120.20 / 0.00       no
func    SS      hold    33.82 / 0.00        33.82 / 0.00        yes
func    FF      setup   296.23 / 0.00       294.07 / 0.00       no
func    FF      hold    11.51 / 0.00        11.51 / 0.00        yes
shift   SS      setup   668.86 / 0.00       668.86 / 0.00       yes
shift   SS      hold    33.82 / 0.00        33.82 / 0.00        yes
shift   FF      setup   831.47 / 0.00       831.47 / 0.00       yes
shift   FF      hold    11.51 / 0.00        11.51 / 0.00        yes
======  ======  ======  ==================  ==================  ======

The check fails on functional setup. Both worst paths at SS run from ``label_ready`` to
``u_label_out.room``, and differ only in the clock arrival at the reference register that the
625 ps budget counts from::

   build tree   536.54 ^ g_lane[2].u_lane/g_context[10].u_context.second[6]$_SDFFE_PP0P_/CLK
   hand-off     542.88 ^ u_label_out.g_slot[1].stored[100]$_DFF_P_/CLK

The project's SDC resolves its budgets in whatever session reads it. In the flat session the mean
arrival is taken over every register, those of the four partitions included, and a partition
register is chosen. The final session of the top sees the partitions as Liberty cells and chooses a
register of the top. The difference, 6.3 ps at SS and 2.2 ps at FF, is that of the two references.
Sign-off reads the project's SDC in a session of its own again and names ``scan_lockup_2_3/CLK`` at
SS, so every session resolves its own reference and the figures of each stand only with its own
SDC. The hand-off SDC fixes the reference of the final session, and an integrator's flat run gives
the hand-off column.

The flat check of the build tree (``make check-flat-timing``) and the build-tree side of this
comparison now read the top's hand-off SDC as written for that build (``build/ccu_top/pnr/ccu_top.*.sdc``),
because a timer that sees the partitions through their abstract can only count from a top register.

Shift-mode SDC without timed ports
----------------------------------

Reading the port slack for the integration manual (``make report-ports``) with the hand-off shift SDC
found no path from any port. The placer's session had chosen
``u_label_out.g_slot[1].stored[100]$_DFF_P_/CLK`` as latency reference for both modes. That register
sits behind a clock gate, and with ``scan_en`` at 1 OpenSTA passes no edge through a gate whose test
enable is held at 1, so every budget that counted from it was dropped. The placer's own timer clocks
the register, which hid the fault. ``check-handoff-sdc`` then read each file with
``check_setup``-style port slacks and refused it::

   FAIL 540 ports untimed, first edge_valid fab_in_last fab_in_valid fab_out_ready label_ready
   SDC ALONE FAIL

Each hand-off SDC is now written by OpenSTA (``scripts/write_sdc_alone.tcl``) from one mode's
constraints, read with the level's final netlist, parasitics and Liberty alone, so the reference is a
register that this timer clocks in that mode (``u_xbar.u_response.g_source[2].g_slot[3].held[9]`` for
``clk_core`` in func). The check now fails on an untimed data port, apart from those that a mode
leaves untimed by design, which ``mk/handoff.mk`` lists with their reason. ``make
test-check-handoff-sdc`` shows it refusing a shift SDC whose reference was moved back behind the gate
(``FAIL 266 ports untimed``). On the build of 2026-12-23 all four files pass, and the flat timing of
the hand-off folder equals that of the build tree in every figure::

   func   ss     setup           115.20 / 0.00          115.20 / 0.00  yes
   func   ff     setup           296.23 / 0.00          296.23 / 0.00  yes
   shift  ff     hold             11.51 / 0.00           11.51 / 0.00  yes
   FLAT TIMING COMPARISON PASS

Flat functional setup at SS reads +115.2 ps with the hand-off SDC, against +126.5 ps with the
project's SDC read flat. The worst path was not compared between the two readings.

``make test-check-handoff-timing`` showed the comparison refusing the hand-off func SDC with
``clk_core`` at 1.2 ns (``FAIL func ss setup: 120.20 / 0.00 against 70.20 / 0.00 ps``), compared with
the hand-off's own run so that only the period differs.

Rebuilt views
-------------

``make handoff-views`` copied the LEF, Liberty and SDC of both levels to ``views/``.
``signoff run signoff/ccu_lane.toml --only rebuilt`` and the same for ``ccu_top`` each passed 6 of 6
items. In a scratch clone with one Liberty entry of ``views/ccu_lane/ccu_lane_ss.lib`` raised by 5%
and the period of ``views/ccu_top.func.sdc`` changed, each failed 1 of 6::

   fail views/ccu_lane/ccu_lane_ss.lib: 1 entries differ from build/handoff/ccu_lane/ccu_lane_ss.lib: ccu_lane/clk_core/timing/cell_rise/values (100.296000 against 95.52)
   fail views/ccu_top.func.sdc: differs from build/handoff/ccu_top.func.sdc

Open and unchecked
------------------

* The flat figures recorded before (+126.5 ps at SS and +296.2 ps at FF in functional setup) are those
  of the project's SDC read flat. With the hand-off SDC they are +115.2 and +296.2 ps.
* In shift mode the hand-off check leaves ``edge_data`` and the scan ports out, as ``mk/handoff.mk``
  states. OpenSTA leaves registers behind clock gates untimed in that mode, and only sign-off times
  them.
* The hand-off SDC sets the port drivers with ``-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``, so a
  timer must have the kit's SS library of that name loaded.
* The SRAMs are boxes in both GDS files, and no SRAM layout or Liberty goes with the hand-off. The
  kit's ``fakeram`` views are all that the flat timing read for them.
* The lane SDC was checked to read alone, but no timing of the partition by itself was compared.
* The GDS of the top reaches 0.04 um below and 0.023 um above the LEF outline (341.28 x 170.64 um).
  This was read from the GDS and not checked further.
