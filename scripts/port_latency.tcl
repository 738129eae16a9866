source [file join [file dirname [info script]] flat_design.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

proc arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc port_flops {patterns} {
  set flops {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set flops [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $flops]
}

foreach {clock interface patterns} {
  clk_core edge {edge_*}
  clk_core label {label_*}
  clk_fab fabric {fab_*}
} {
  set flops [port_flops $patterns]
  foreach corner {ss ff} {
    set early {}
    set late {}
    set middle {}
    foreach flop $flops {
      set times [arrival $clock $corner [get_pins $flop/CLK]]
      if {![llength $times]} {
        error "$flop has no $clock arrival at $corner"
      }
      lassign $times e l
      lappend early $e
      lappend late $l
      lappend middle [expr {($e + $l) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    puts [format "PORT %s %s %s: %d registers, early %.1f to %.1f, late %.1f to %.1f, midway %.1f to %.1f, mean midway %.1f ps" \
      $clock $interface $corner [llength $middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] $mean]
  }
}
