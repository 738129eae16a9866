source flow/ccu_top/setup.tcl
source flow/lib/eco.tcl

# a trial can raise the stage's margins through the environment, the level's own stay as set
foreach {name variable} {ECO_SETUP_MARGIN setup_margin ECO_HOLD_MARGIN hold_margin_routed} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
add_hold_floor_scene $macro_masters $::env(SDC) $hold_floor_ss $hold_margin_routed
add_crossing_scene $macro_masters $::env(SDC) $crossing_bound $setup_margin
add_fabric_floor_scene $macro_masters $::env(SDC) $fabric_floor_ff $setup_margin

# Flat, the port budgets count from the mean arrival over the partitions' registers too, which the
# clock reaches earlier, so the stream inputs read their hold up to 6 ps worse than at the top alone.
# A scene at FF takes that much off their minimum delay, and the repair holds them to its margin.
set port_hold_allowance 6.0
set wrapper $::env(PNR_DIR)/hold_ports.sdc
set channel [open $wrapper w]
puts $channel "source [file normalize $::env(SDC)]"
puts $channel "set_input_delay {*}\[at_mean_arrival clk_core\] -min -$port_hold_allowance \[get_ports {edge_valid edge_data* label_ready}\]"
close $channel
read_constraints $wrapper ff_ports
define_scene ff_ports -mode ff_ports -liberty [timing_view_files $macro_masters ff]

set_wire_values

# extracted parasitics at both corners, in both modes
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(PNR_DIR)/5_3_eco.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
add_quiet_scene $macro_masters $::env(SDC) $spef $hold_margin_routed
report_scene_slack 5_3_eco_before
set slacks_before [scene_slacks]
set before [layout_snapshot]

set kept [keep_from_repair]
set misses [repair_misses $slacks_before $setup_margin $hold_margin_routed]

# Repair runs only where a margin or a limit is missed, so that a layout that meets them all is not
# routed again. The reroute moves neighbouring wires aside and can take another scene back under its
# margin, so the round repeats on the new extraction, at most three times.
set asked $misses
set rounds 0
while {[llength $misses] && $rounds < 3} {
  incr rounds
  set round_before [layout_snapshot]
  set violations_before [rule_violations 5_3_eco_rules_before]
  global_route -start_incremental
  repair_design -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin_routed {*}$hold_repair_options

  # new and resized cells are legalized around the rest
  set locked [lock_unchanged [lindex $round_before 0]]
  detailed_placement
  unlock $locked
  check_placement

  # reroute what changed
  clear_changed_wires $round_before
  set held [hold_wiring [concat [dict get $kept clock_nets] [dict get $kept port_nets]]]
  global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion]
  detailed_route \
    -output_drc [report_file 5_3_eco_drc] \
    -top_routing_layer $top_routing_layer \
    -verbose 1
  while {[llength [set eased [ease_blockages held]]]} {
    puts "non-default spacing eased on [llength $eased] held nets and layers: [join $eased {, }]"
    detailed_route \
      -output_drc [report_file 5_3_eco_drc] \
      -top_routing_layer $top_routing_layer \
      -verbose 1
  }
  release_wiring $held
  check_new_violations $violations_before 5_3_eco_rules
  set antenna_violations [check_antennas -report_file [report_file 5_3_eco_antenna]]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the ECO route"
  }

  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  read_spef -name quiet -coupling_reduction_factor 0 $spef
  set misses [repair_misses [scene_slacks] $setup_margin $hold_margin_routed]
  puts "ECO round $rounds leaves [llength $misses] missed margins"
}

report_scene_slack 5_3_eco
report_eco_changes 5_3_eco_changes $before [layout_snapshot] $slacks_before [scene_slacks] $asked $kept \
  [list $setup_margin $hold_margin_routed]
release_kept $kept

global_connect
save_stage 5_3_eco
write_verilog -remove_cells $physical_cells $::env(PNR_DIR)/5_3_eco.v
