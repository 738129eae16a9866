source [file join [file dirname [info script]] flat_design.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

proc worst {args} {
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -digits 1]
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    return "$slack ps ($start to $end)"
  }

  # In shift the open timer passes only the falling edge through a clock gate whose test enable is
  # held at 1, so a port whose registers all sit behind such gates has no constrained path.
  with_output_to_variable text [list report_checks {*}$args -group_path_count 1 -unconstrained -digits 1]
  if {[regexp {Path is unconstrained} $text] && [regexp {Endpoint: (\S+)} $text -> end]} {
    regexp {Startpoint: (\S+)} $text -> start
    return "none, unconstrained in the open timer ($start to $end)"
  }
  error "no path for $args"
}

foreach {name inputs outputs} {
  edge {edge_valid edge_data*} {edge_ready}
  label {label_ready} {label_valid label_data*}
  fabric {fab_in_valid fab_in_last fab_in_data* fab_out_ready} {fab_out_valid fab_out_last fab_out_data* fab_in_ready}
  scan {scan_in* scan_en} {scan_out*}
} {
  foreach corner {ss ff} {
    foreach {kind delay} {setup max hold min} {
      puts "SLACK $::env(FLAT_MODE) $name $corner $kind in: [worst -scene $corner -path_delay $delay -from [get_ports $inputs]]"
      # scan_out is gated by scan_en, which func holds at 0, so no path reaches it there
      if {$name eq "scan" && $::env(FLAT_MODE) eq "func"} {
        puts "SLACK func scan $corner $kind out: none, gated by scan_en at 0"
        continue
      }
      puts "SLACK $::env(FLAT_MODE) $name $corner $kind out: [worst -scene $corner -path_delay $delay -to [get_ports $outputs]]"
    }
  }
}
