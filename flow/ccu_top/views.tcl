source flow/ccu_top/setup.tcl

# No input driving cells, or their delay enters every arc of the model. Clocks are propagated through
# the routed tree, so the model carries the top's own insertion delay.
set no_port_drivers 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The func SDC holds scan_en at 0, which leaves scan_en and every scan_out without an arc. The views
# free it, as the partition's do, so that the chip can time shift paths at the scan ports.
unset_case_analysis [get_ports scan_en]
read_spef $::env(PNR_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(PNR_DIR)/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -edge_detail 1.0 $::env(PNR_DIR)/$design.lef
}
