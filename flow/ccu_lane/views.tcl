source flow/ccu_lane/setup.tcl

# No input driving cells, or their delay enters every arc of the model. Clocks are propagated through
# the routed tree, so the model carries the partition's own insertion delay.
set no_port_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The functional SDC holds scan_en at 0. The views leave it free, so that they keep the arcs from the
# clock to scan_out through the last scan flops, which time the top's lockup latches in both modes.
unset_case_analysis [get_ports scan_en]
read_spef $::env(PNR_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(PNR_DIR)/${design}_$corner.lib

# One abstract serves every corner. It keeps the real shapes within 1 um of the edge and closes the
# rest, since an abstract closed right up to the edge would cover the pins and make every wire into a
# pin a short.
if {$corner eq "ss"} {
  write_abstract_lef -edge_detail 1.0 $::env(PNR_DIR)/$design.lef
}
