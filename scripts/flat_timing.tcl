source [file join [file dirname [info script]] flat_design.tcl]

# one mode a session, both corners, clocks through the routed trees of every level
set ::clock_tree_built 1
set sdc [flat_require FLAT_SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures {}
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
