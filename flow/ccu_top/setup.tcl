source flow/lib/libraries.tcl
source flow/lib/stages.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl

# libraries and design
set design ccu_top
set macro_masters {fakeram_256x64 fakeregfile_64x64 ccu_lane}
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "ss"}]
load_design $design $macro_masters $corner
apply_dont_use

# Clock gates switch every cycle, so they are kept out of SLVT. The tree builder would otherwise size
# them up to SLVT ICGx8DC, which draw 0.29 mW at the top against 0.19 mW in LVT and RVT.
set_dont_use {ICG*_ASAP7_75t_SL}

# repair settings of the placer's own, from the hook that make names
source $::env(PNR_SETTINGS_HOOK)

# The SRAM pins need room for about five hold buffers each (R14). The partitions' pins face the
# south band, whose rows begin 2 um below them.
set macro_halos {
  fakeram_256x64 {pin 5.0 other 2.0}
  fakeregfile_64x64 {pin 5.0 other 2.0}
  ccu_lane {pin 2.0 other 2.0}
}
set least_row_width 14.0
set scan_exempt_list flow/ccu_top/scan_exempt.txt

# M5 supply straps, a VDD and VSS pair each pitch, which the grid and the pin placement share
set strap_offset 0.3
set strap_pitch 5.4

# routing layers, once the floorplan has made tracks
# M6 and M7 cross the partitions, and M8 and M9 carry the supply mesh alone.
set top_routing_layer M7
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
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

# Clock trees of LVT buffers up to BUFx12. Larger buffers draw more power than the leaves they spare.
# Each SRAM clock pin hung on the register tree gets a BUFx12f of its own, because the pin loads about
# 25 fF and behind a BUFx8 the staging RAMs become the latest sinks of clk_core.
set macro_clock_pins {fakeram_256x64 clk fakeregfile_64x64 {wclk rclk}}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40.0
# No net of the tree may switch slower than this at SS in the placement estimate.
set clock_net_slew_limit 45.0

# Each clock's registers reach a mean insertion delay near the 595 ps to which the streamer and the
# fabric neighbours balance, so that no port meets a neighbour far apart (S3). The target is the mean
# latency at SS, midway between early and late, and leaves room for derates and skew under 595 ps at
# every sink. A chain of delay buffers at each clock port makes up the difference that the trees
# leave, about 25 ps a buffer at SS. Its last buffer drives the root's 8 fF and is a BUFx8, since a
# BUFx4 there gives the root a 34 ps edge. The clk_core tree spreads about 60 ps above its mean with
# its 45 ps leaves, so its mean is held lower than that of clk_fab, which spreads about 15 ps.
set clock_insertion_targets {clk_core 515.0 clk_fab 525.0}
set clock_delay_head BUFx8_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Longest data path in ps across the clock crossings at SS. They alone set the shift mode's setup at
# SS, since the rest of that mode runs at 100 MHz.
set crossing_bound 320.0

# Setup floor of clk_fab at FF in ps. Its input paths from fab_out_ready set the top's setup at FF.
set fabric_floor_ff 315.0

# Longest unbuffered wire in um. The placer's timer reads the slew of a long net near its driver and
# sign-off at the far end, where a 130 um net switches three times slower, past the 0.32 ns limit.
set max_wire_length 100.0

# Repair margins in ps. The setup margin stands in for the slack at SS that the placer's crosstalk
# cures, turned off in the repair hook, give as a side effect. Each hold margin is the spread of the
# stage's parasitics against extraction, and after routing what flat timing reads worse than the level
# alone.
set setup_margin 115.0
set hold_margin_global 7.0
set hold_margin_routed 5.0
set hold_floor_ss 25.0

# fill of each threshold voltage, and the cells that the netlists leave out
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]
