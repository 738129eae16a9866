source flow/ccu_lane/setup.tcl

# eight chains on the core clock, ending at a port buffer
set scan_clock_chains {clk_core {0 1 2 3 4 5 6 7}}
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
check_supplies
report_scan_enable $scan_stage
save_stage $scan_stage
write_verilog $::env(PNR_DIR)/$scan_stage.v
