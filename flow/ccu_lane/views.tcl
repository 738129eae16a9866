source flow/ccu_lane/setup.tcl

# no input driving cells, or their delay enters every arc of the model
set no_port_drivers 1
read_constraints $::env(SDC)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(PNR_DIR)/${design}_$corner.lib

# one abstract serves every corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(PNR_DIR)/$design.lef
}
