source [file join [file dirname [info script]] flat_design.tcl]

# one mode a session, both corners, clocks through the routed trees of every level
set ::clock_tree_built 1
set sdc [flat_require FLAT_SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]
set failures {}

# The derate that the timer applies to a macro instance, read off the worst path through one of its
# outputs as the arc's delay in the path over the arc's own delay. Returns the factor, the output and
# both delays in ps, "untimed" where the macro's clock pin has no rising edge, or nothing where no
# output has a path.
proc applied_derate {instance corner side} {
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  set clock_pin [[lindex [get_timing_edges -to [lindex $outputs 0]] 0] from_pin]
  if {[get_property $clock_pin arrival_max_rise] eq "-INF"} {
    return untimed
  }
  foreach output $outputs {
    set name [get_full_name $output]
    with_output_to_variable report [list report_checks -through $output -unconstrained -path_delay $side \
      -scenes $corner -format full -digits 4]
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+([\^v])\s+(\S+)\s} $line -> delay edge pin] || $pin ne $name} {
        continue
      }
      foreach timing_edge [get_timing_edges -to $output] {
        foreach arc [$timing_edge timing_arcs] {
          if {[$arc to_edge_name] eq [dict get {^ rise v fall} $edge]} {
            set own [sta::format_time [$timing_edge arc_delay $arc [sta::find_scene $corner] $side] 4]
            return [list [format %.3f [expr {$delay / $own}]] $name $delay $own]
          }
        }
      }
    }
  }
  return {}
}

# Every SRAM has a typical view only, so every instance must carry 10% in both directions, whichever
# level's SDC names it. A macro whose clock has no rising edge in the mode launches nothing here, and
# sign-off times it (the histogram table in shift, behind a clock gate whose test enable is held at 1).
foreach macro $flat_macros {
  set instances [get_cells -hierarchical -filter "ref_name == $macro"]
  if {![llength $instances]} {
    lappend failures "no instance of $macro"
    continue
  }
  foreach corner $flat_corners {
    foreach side {max min} direction {late early} expected {1.100 0.900} {
      set counts {}
      set example ""
      foreach instance $instances {
        set measured [applied_derate $instance $corner $side]
        if {![llength $measured]} {
          lappend failures "no $direction path through an output of [get_full_name $instance] at $corner"
          continue
        }
        lassign $measured factor output delay own
        dict incr counts $factor
        if {$factor ne "untimed" && $example eq ""} {
          set example [format " (%s: %.2f ps, %.2f ps before derating)" $output $delay $own]
        }
      }
      set outcomes {}
      dict for {factor count} $counts {
        lappend outcomes "$factor on $count"
        if {$factor ni [list $expected untimed]} {
          lappend failures \
            "$direction derate of $macro at $corner is $factor on $count of [llength $instances] instances, not $expected"
        }
      }
      puts [format "%s %s %s derate %s: %s of %d instances%s" [file tail $sdc] $corner $direction $macro \
        [join $outcomes ", "] [llength $instances] $example]
    }
  }
}

foreach corner $flat_corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set worst [sta::format_time [sta::worst_slack_scene $scene $side] 4]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 4]
    puts [format "%s %s %s: worst %.2f ps, total %.2f ps" [file tail $sdc] $corner $check $worst $total]
    if {$worst < 0.0} {
      lappend failures "$check at $corner misses by [format %.2f [expr {-$worst}]] ps"
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
