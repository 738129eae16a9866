source flow/lib/libraries.tcl
source flow/lib/stages.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl

# libraries and design
set design ccu_lane
set macro_masters {fakeram7_256x32}
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "ss"}]
load_design $design $macro_masters $corner
apply_dont_use

# repair settings of the placer's own, from the hook that make names
source $::env(PNR_SETTINGS_HOOK)

# The bank pins need room for about five hold buffers each (R14), and the halos count against
# utilization (R15).
set macro_halos {fakeram7_256x32 {pin 5.0 other 2.0}}
set least_row_width 14.0
set scan_exempt_list flow/ccu_lane/scan_exempt.txt

# M5 supply straps, a VDD and VSS pair each pitch, which the grid and the pin placement share
set strap_offset 0.3
set strap_pitch 5.4
set strap_width 0.312

# routing layers, once the floorplan has made tracks
set top_routing_layer M5
proc set_layers {} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}
if {[[ord::get_db_block] getRows] ne ""} {
  set_layers
}

# Wire estimates, again once scenes are added. Clock wires are priced on M5, where the tree is
# routed, because the platform's default is the far higher resistance of the lower layers.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
set_wire_values

# Clock tree of LVT buffers up to BUFx12, and a BUFx8 for each bank clock pin hung on the register
# tree. Larger buffers draw more power than the leaves they spare.
set macro_clock_pins {fakeram7_256x32 clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30.0

# Longest unbuffered wire in um. The placer's timer reads the slew of a long net near its driver and
# sign-off at the far end, where a 130 um net switches three times slower, past the 0.32 ns limit.
set max_wire_length 100.0

# Repair margins in ps. The setup margin stands in for the slack at SS that the placer's crosstalk
# cures, turned off in the repair hook, give as a side effect. Each hold margin is the spread of the
# stage's parasitics against extraction, and after routing what flat timing reads worse than the level
# alone.
set setup_margin 125.0
set hold_margin_global 5.0
set hold_margin_routed 8.0
set hold_floor_ss 38.0

# fill of each threshold voltage, and the cells that the netlists leave out
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]
