# PNR_INPUT is the synthesized netlist for the first stage and the previous stage's database after it
# PNR_CORNERS, where set, loads several corners in one session (ss ff from the clock tree on)
proc load_design {design macros corner} {
  set input $::env(PNR_INPUT)
  if {[file extension $input] eq ".v"} {
    read_cell_views $macros
    read_timing_views $macros $corner
    read_verilog $input
    link_design $design
  } elseif {[info exists ::env(PNR_CORNERS)]} {
    read_corner_views $macros $::env(PNR_CORNERS)
    read_db $input
  } else {
    read_timing_views $macros $corner
    read_db $input
  }
}

proc save_stage {name} {
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
}

proc report_file {name} {
  file mkdir $::env(PNR_DIR)/reports
  return $::env(PNR_DIR)/reports/$name.rpt
}

# an object that the constraints name must exist, so an empty match stops the run
proc read_constraints {sdc {mode ""}} {
  utl::teeStringBegin
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $messages]
  if {[llength $unmatched]} {
    error "constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

# scan inputs stay open from the flop swap until the chains are stitched
proc open_scan_input {name} {
  if {![regexp {^(.*)/SI$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  expr {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"}
}

# An endpoint that only a set_max_delay times, such as a reset synchronizer behind its port, counts as
# constrained, as sign-off counts it.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  set untimed {}
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^  (\S+)$} $line -> name]} {
      set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
      if {[get_property $object slack_max] eq "INF" && ![open_scan_input $name]} {
        lappend untimed $name
      }
    } elseif {[regexp {^Warning: } $line]} {
      error "the constraints leave parts of the design untimed: $line"
    } else {
      set listing 0
    }
  }
  if {[llength $untimed]} {
    error "[llength $untimed] endpoints are untimed, first [lindex $untimed 0]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc report_timing_summary {name} {
  set path [report_file $name]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $path
  report_tns >> $path
  report_wns >> $path
  report_worst_slack >> $path
  report_design_area >> $path
}

# Both modes at every loaded corner: func in the corners' own scenes, shift in scenes of its own.
# Note that a clock gate whose test enable is held at 1 passes only the falling edge in the timer, so
# shift leaves the gated registers untimed. Their scan inputs are held in func, on the same tree.
proc read_modes {design macros func shift} {
  read_constraints $func func
  read_constraints $shift shift
  if {[llength [sta::scenes]] < 2 * [llength $::env(PNR_CORNERS)]} {
    foreach corner $::env(PNR_CORNERS) {
      define_scene shift_$corner -mode shift -liberty [timing_view_files $macros $corner]
    }
  }
}

# Hold at SS is kept at a floor above the stage's margin by a scene of its own, whose constraints add
# the difference to the 10 ps hold uncertainty of both levels' constraints. Floor and margin in ps.
proc add_hold_floor_scene {macros func floor margin} {
  set wrapper $::env(PNR_DIR)/hold_floor.sdc
  set channel [open $wrapper w]
  puts $channel "source [file normalize $func]"
  puts $channel "set_clock_uncertainty -hold [expr {10.0 + $floor - $margin}] \[all_clocks\]"
  close $channel
  read_constraints $wrapper ss_floor
  define_scene ss_floor -mode ss_floor -liberty [timing_view_files $macros ss]
}

# Setup of the fabric clock at FF is kept at a floor above the stage's margin by a scene of its own,
# whose constraints add the difference to that clock's setup uncertainty. The repair aims at SS,
# where the fabric paths have room to spare, and would leave the input paths from fab_out_ready at FF
# as placed. Floor and margin in ps.
proc add_fabric_floor_scene {macros func floor margin} {
  set wrapper $::env(PNR_DIR)/fabric_floor.sdc
  set channel [open $wrapper w]
  puts $channel "source [file normalize $func]"
  puts $channel "set_clock_uncertainty -setup \[expr {\$fab_setup_uncertainty + $floor - $margin}\] \[get_clocks clk_fab\]"
  close $channel
  read_constraints $wrapper ff_fabric
  define_scene ff_fabric -mode ff_fabric -liberty [timing_view_files $macros ff]
}

# The clock crossings are bounded to 1 ns, and repair leaves them alone with that much in hand. A scene
# at SS bounds them tighter, by the stage's setup margin on top of the data path that they may take,
# so that the repair holds them there. Bound and margin in ps.
proc add_crossing_scene {macros func bound margin} {
  set wrapper $::env(PNR_DIR)/crossings.sdc
  set channel [open $wrapper w]
  puts $channel "source [file normalize $func]"
  foreach {from to} {clk_core clk_fab clk_fab clk_core} {
    puts $channel "set_max_delay -ignore_clock_latency [expr {$bound + $margin}] -from \[get_clocks $from\] -to \[get_clocks $to\]"
  }
  close $channel
  read_constraints $wrapper ss_crossings
  define_scene ss_crossings -mode ss_crossings -liberty [timing_view_files $macros ss]
}

# Hold at FF must also hold with the extracted couplings taken out, as when every neighbour switches
# with the path, which no sign-off check times. A scene reads the parasitics so, with the hold
# uncertainty lowered by the stage's margin, so that the repair aims it at 0 and no further. A plain
# read_spef replaces its parasitics, so it is read again after each.
proc add_quiet_scene {macros func spef margin} {
  read_spef -name quiet -coupling_reduction_factor 0 $spef
  set wrapper $::env(PNR_DIR)/hold_quiet.sdc
  set channel [open $wrapper w]
  puts $channel "source [file normalize $func]"
  puts $channel "set_clock_uncertainty -hold [expr {10.0 - $margin}] \[all_clocks\]"
  close $channel
  read_constraints $wrapper ff_quiet
  define_scene ff_quiet -mode ff_quiet -liberty [timing_view_files $macros ff] -spef quiet
}

proc report_scene_slack {name} {
  set channel [open [report_file $name] w]
  foreach scene [sta::scenes] {
    puts $channel [format "%-9s setup %9.2f  tns %10.2f  hold %9.2f  hold tns %10.2f" [$scene name] \
      [sta::format_time [sta::worst_slack_scene $scene max] 4] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 4] \
      [sta::format_time [sta::worst_slack_scene $scene min] 4] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 4]]
  }
  close $channel
}

# Every data port meets a buffer first. Repair can move a synchronizer's first stage off the buffer
# of rst_core_n and onto the port itself, so the nets between ports and their buffers are
# kept from repair. The scan ports are left out, because repair builds the tree of scan_en from its
# port and the scan stitch connects the chains' ends.
proc hold_port_buffers {} {
  set nets {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[string match scan_* [get_name $port]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  set_dont_touch $nets
  puts "port nets kept from repair: [llength $nets]"
}
