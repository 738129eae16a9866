source flow/ccu_top/setup.tcl

# Chains 0 to 7 take the core clock registers and go on through every partition, chain 8 takes the
# fabric clock registers, so no chain crosses clocks.
set scan_clock_chains {clk_core {0 1 2 3 4 5 6 7} clk_fab {8}}
set scan_partition_master ccu_lane
set scan_partition_clock clk_core
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_band_width 5.0
set scan_stage 3_place_scan
source flow/lib/scan_stitch.tcl

# scan enable tree and new cells
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -case_ports
detailed_placement
check_placement

global_connect
check_macros
check_supplies
report_scan_enable $scan_stage
save_stage $scan_stage
write_verilog $::env(PNR_DIR)/$scan_stage.v
