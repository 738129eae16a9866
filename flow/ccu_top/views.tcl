source flow/ccu_top/setup.tcl

# No input driving cells, or their delay enters every arc of the model. Clocks are propagated through
# the routed tree, so the model carries the top's own insertion delay.
set no_port_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(PNR_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(PNR_DIR)/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -edge_detail 1.0 $::env(PNR_DIR)/$design.lef
}
