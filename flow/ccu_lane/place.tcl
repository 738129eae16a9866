source flow/ccu_lane/setup.tcl

read_constraints $::env(SDC)
check_constrained

global_placement -density 0.60
buffer_ports
hold_port_buffers
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -case_ports
detailed_placement
check_placement

global_connect
check_macros
check_supplies
estimate_parasitics -placement
report_timing_summary 3_place_timing
report_floorplan 3_place
save_stage 3_place
write_verilog $::env(PNR_DIR)/3_place.v
