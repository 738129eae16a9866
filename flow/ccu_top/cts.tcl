source flow/ccu_top/setup.tcl

read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
set_wire_values

# A tree for each clock. The partitions are sinks at their own insertion delay, so the tree balances
# the top's flops to the partitions' flops. The SRAMs are hung on the register tree afterwards.
set detached [detach_macro_clocks $macro_clock_pins]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -no_inverters \
  {*}$top_clock_tree_options
attach_macro_clocks $detached $macro_clock_buffer
detailed_placement
# A BUFx12 that drives leaf buffers and the SRAM clock buffers hung beside them can still switch over
# the limit, so the sizing may take the root's size too.
size_slow_clock_drivers {clk_core clk_fab} [concat $clock_buffers $clock_root_buffer] $clock_net_slew_limit
detailed_placement

# each clock to its insertion target
set ::clock_tree_built 1
estimate_parasitics -placement
foreach {clock target} $clock_insertion_targets {
  delay_clock_root $clock ss $target $clock_delay_head $clock_delay_buffer
}
detailed_placement

# port budgets from the built trees
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
add_crossing_scene $macro_masters $::env(SDC) $crossing_bound $setup_margin
add_fabric_floor_scene $macro_masters $::env(SDC) $fabric_floor_ff $setup_margin
set_wire_values
estimate_parasitics -placement
report_clock_tree 4_cts_tree $macro_clock_pins

# chains in the order of the built tree
set scan_order_input $::env(PNR_DIR)/3_place_scan.chains
set scan_order_output $::env(PNR_DIR)/4_cts.chains
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_lockup_miss 25.0
set scan_order_scene ff
set scan_late_cost 2.0
set scan_late_allowance 5.0
source flow/lib/scan_order.tcl
detailed_placement
estimate_parasitics -placement
report_scene_slack 4_cts_before_repair

# setup in both modes at both corners; hold waits for the global routes
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

global_connect
check_macros
check_supplies
estimate_parasitics -placement
report_clock_tree 4_cts_tree $macro_clock_pins
report_scene_slack 4_cts
report_timing_summary 4_cts_timing
save_stage 4_cts
write_verilog -remove_cells $physical_cells $::env(PNR_DIR)/4_cts.v
