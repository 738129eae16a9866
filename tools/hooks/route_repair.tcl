# Repair on the extracted wires, and route again what moved. The margins are those of the level's
# setup.tcl.
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin $hold_margin_routed \
  -hold_args $hold_repair_options \
  -design_args [list -max_wire_length $max_wire_length] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
