source flow/ccu_top/setup.tcl
source flow/lib/eco.tcl
source flow/eco/patch.tcl
source $::env(ECO_PATCH)

set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
set_wire_values

set block [ord::get_db_block]
set before [layout_snapshot]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
global_route -start_incremental

# nets and gates of the copied cones
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the database already"
  }
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    patch_connect $inst $pin_name [patch_net $kind $net_name]
  }
  lappend new_insts $inst
}

# new registers, scan flops from the start
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name data output siblings
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  patch_connect $inst D [patch_net {*}$data]
  patch_connect $inst QN [patch_net new $output]
  lappend new_insts $inst
  lappend new_registers [list $inst $siblings]
}

# changed registers take their new next state, and what fed the old one goes if nothing else reads it
set released {}
foreach register $eco_changed {
  lassign $register name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the database"
  }
  set d [$inst findITerm D]
  lappend released [$d getNet]
  patch_connect $inst D [patch_net {*}$data]
}
set removed [sweep_dead_gates $released]
puts "eco: [llength $new_insts] cells added, [llength $removed] dead gates removed"
set channel [open [report_file 7_1_patch_removed] w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel

# every new net must have a driver and a load
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [net_loads $net] == 0} {
    error "new net $name has no driver or no load"
  }
}

# places near the cells that each new cell connects, then clocks from the nearest leaf of its enable
seed_new_cells $new_insts $placed
set taken {}
foreach register $new_registers {
  lassign $register inst siblings
  set clock_net [nearest_clock_net $inst $siblings taken]
  patch_connect $inst CLK $clock_net

  # The data paths of the new registers have over 100 ps to spare, and a long leaf wire can make one
  # of them the latest clk_core sink, so each goes among the registers of its clock net.
  $inst setLocation {*}[sink_centre $clock_net $inst]
  puts "clock: [$inst getName] on [$clock_net getName]"
}

# scan: each new register joins the nearest chain of its clock, by the places seeded above
lassign [read_chains $::env(ECO_CHAINS_IN)] exempt chains
set chains [join_chains [lmap entry $new_registers {lindex $entry 0}] $chains clk_core]
write_chains $::env(PNR_DIR)/7_1_patch.chains $exempt $chains
foreach entry $new_registers {
  set inst [lindex $entry 0]
  foreach pin {D SI SE CLK QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "new register [$inst getName] has no net on $pin"
    }
  }
}

# scan inputs whose hold the patch brought under that of the start
set guarded 0
foreach line [split [read_file $::env(ECO_HOLD_GUARD)] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pin_name [lindex [split $line " "] 0]
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "no pin $pin_name"
  }
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold_$guarded -net_name eco_hold_net_$guarded
  incr guarded
}
puts "eco: $guarded scan inputs buffered for hold"

# fill gives way to the new cells, and nothing else moves
remove_fillers
set locked [lock_unchanged [lindex $before 0]]
detailed_placement
unlock $locked
check_placement

# only the changed nets are routed again; the clock trees and port nets keep their wires
clear_changed_wires $before
set held [hold_wiring [concat [clock_nets] [lmap name [dict keys [lindex $before 1]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getBTerms]]} continue
  set net
}]]]
global_route -end_incremental -congestion_report_file [report_file 7_1_patch_congestion]
detailed_route \
  -output_drc [report_file 7_1_patch_drc] \
  -top_routing_layer $top_routing_layer \
  -verbose 1
while {[llength [set eased [ease_blockages held]]]} {
  puts "non-default spacing eased on [llength $eased] held nets and layers: [join $eased {, }]"
  detailed_route \
    -output_drc [report_file 7_1_patch_drc] \
    -top_routing_layer $top_routing_layer \
    -verbose 1
}
release_wiring $held
check_antennas -report_file [report_file 7_1_patch_antenna]

set spef $::env(PNR_DIR)/7_1_patch.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_scene_slack 7_1_patch
set slacks [scene_slacks]
report_eco_changes 7_1_patch_changes $before [layout_snapshot] $slacks $slacks {"the functional patch"} \
  [dict create registers {} tree_cells {} clock_nets {} port_nets {} port_cells {}] {0 0}

global_connect
save_stage 7_1_patch
write_verilog -remove_cells $physical_cells $::env(PNR_DIR)/7_1_patch.v
