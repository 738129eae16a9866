source flow/ccu_lane/setup.tcl

# fill every gap in the rows, taps kept
filler_placement $filler_cells
global_connect
check_placement
check_macros
check_supplies

set final $::env(PNR_FINAL)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $physical_cells $final/$design.v

# Sign-off extracts the layout again. These parasitics feed the views and the flat timing, and are
# read back so that every corner takes them.
set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
report_clock_tree 6_final_tree $macro_clock_pins
report_scene_slack 6_final
report_timing_summary 6_final_timing
report_floorplan 6_final_floorplan
