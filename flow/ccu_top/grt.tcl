source flow/ccu_top/setup.tcl

set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
add_hold_floor_scene $macro_masters $::env(SDC) $hold_floor_ss $hold_margin_global
add_crossing_scene $macro_masters $::env(SDC) $crossing_bound $setup_margin
add_fabric_floor_scene $macro_masters $::env(SDC) $fabric_floor_ff $setup_margin
set_wire_values

# global route, then repair on its wires
global_route -congestion_report_file [report_file 5_1_congestion] -verbose
estimate_parasitics -global_routing
report_scene_slack 5_1_grt_before_repair

global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin_global {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_congestion_after_repair]
check_placement

# The kit's technology LEF has no antenna rules, so this must read zero.
set antenna_violations [check_antennas -report_file [report_file 5_1_antenna]]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after global route"
}

global_connect
estimate_parasitics -global_routing
report_clock_tree 5_1_grt_tree $macro_clock_pins
report_scene_slack 5_1_grt
report_timing_summary 5_1_grt_timing
save_stage 5_1_grt
write_verilog -remove_cells $physical_cells $::env(PNR_DIR)/5_1_grt.v
