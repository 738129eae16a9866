source flow/ccu_top/setup.tcl

set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
add_hold_floor_scene $macro_masters $::env(SDC) $hold_floor_ss $hold_margin_routed
set_wire_values

detailed_route \
  -output_drc [report_file 5_2_route_drc] \
  -top_routing_layer $top_routing_layer \
  -verbose 1

# repair on the extracted wires, and route again what moved
source $::env(ROUTE_REPAIR_HOOK)
report_scene_slack 5_2_route
check_antennas -report_file [report_file 5_2_antenna]

global_connect
save_stage 5_2_route
write_verilog -remove_cells $physical_cells $::env(PNR_DIR)/5_2_route.v
