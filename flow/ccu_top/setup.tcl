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

# Clock trees of LVT buffers up to BUFx12. The larger buffers drew more power than the leaves they
# spared. Each SRAM clock pin hung on the register tree gets a BUFx12f of its own, because the pin
# loads about 25 fF and a BUFx8 there made the staging RAMs the latest sinks of clk_core.
set macro_clock_pins {fakeram_256x64 clk fakeregfile_64x64 {wclk rclk}}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40.0

# Both clocks reach their registers at the same insertion delay, near the 595 ps to which the
# streamer and the fabric neighbours balance, so that no port meets a neighbour far apart (S3). The
# target is the mean latency at SS, midway between early and late, and leaves room for derates and
# skew under 595 ps at every sink. A chain of delay buffers at each clock port makes up the difference
# that the trees leave.
set clock_insertion_target 525.0
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Longest unbuffered wire in um. The placer's timer reads a slew nearer the driver than sign-off, which
# takes the far end of the wire: on a 130 um net from the south band to the north band it read 0.12 ns
# where sign-off read 0.36 ns, over the 0.32 ns limit.
set max_wire_length 100.0

# Repair margins in ps. The setup margin keeps the slack at SS that the crosstalk cures gave as a side
# effect before they were turned off. Each hold margin is the spread of the stage's parasitics against
# extraction, and after routing what flat timing reads worse than the level alone.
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
