source flow/lib/libraries.tcl
source flow/lib/stages.tcl
source flow/lib/floorplan.tcl

# libraries and design
set design ccu_lane
set macro_masters {fakeram7_256x32}
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "ss"}]
load_design $design $macro_masters $corner
apply_dont_use

# The bank pins need room for about five hold buffers each (R14), and the halos count against
# utilization (R15).
set macro_halos {fakeram7_256x32 {pin 5.0 other 2.0}}
set least_row_width 14.0
set scan_exempt_list flow/ccu_lane/scan_exempt.txt

# routing layers, once the floorplan has made tracks
proc set_layers {} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}
if {[[ord::get_db_block] getRows] ne ""} {
  set_layers
}

# wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
