source flow/lib/libraries.tcl
source flow/lib/stages.tcl
source flow/lib/floorplan.tcl

# libraries and design
set design ccu_top
set macro_masters {fakeram_256x64 fakeregfile_64x64 ccu_lane}
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "ss"}]
load_design $design $macro_masters $corner
apply_dont_use

# The SRAM pins need room for about five hold buffers each (R14). The partitions' pins face the
# south band, whose rows begin 2 um below them.
set macro_halos {
  fakeram_256x64 {pin 5.0 other 2.0}
  fakeregfile_64x64 {pin 5.0 other 2.0}
  ccu_lane {pin 2.0 other 2.0}
}
set least_row_width 14.0
set scan_exempt_list flow/ccu_top/scan_exempt.txt

# routing layers, once the floorplan has made tracks
# M6 and M7 cross the partitions, and M8 and M9 carry the supply mesh alone.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
if {[[ord::get_db_block] getRows] ne ""} {
  set_layers
}

# wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
