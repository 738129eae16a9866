source [file join [file dirname [info script]] flat_design.tcl]

# Limits in ps. The lower bound holds the port registers of each clock at SS within the skew limit of
# the 595 ps to which the streamer and the fabric neighbours balance (S3). Each can be set from the
# command line to see the check fail.
proc limit {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? double($::env($name)) : $default}
}
set latency_max [limit INSERTION_MAX_PS 595.0]
set skew_max [limit INSERTION_SKEW_PS 100.0]
set port_latency_min [limit INSERTION_PORT_MIN_PS 495.0]
set port_corner ss
set clock_ports {clk_core {edge_* label_*} clk_fab {fab_*}}
set sram_clock_pins {fakeram7_256x32 clk fakeram_256x64 clk fakeregfile_64x64 {wclk rclk}}

set ::clock_tree_built 1
read_sdc [flat_require FLAT_SDC]
set_propagated_clock [all_clocks]

# early and late arrival of the clock's rising edge at a pin, or nothing
proc arrival {clock corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc is_flop {cell} {
  regexp {^(SDF|DFF)} [get_property $cell ref_name]
}

proc sram_clock_pins {} {
  set pins {}
  foreach {master names} $::sram_clock_pins {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach name $names {
        lappend pins [get_pins [get_full_name $cell]/$name]
      }
    }
  }
  return $pins
}

# sinks of a clock: every flop and every SRAM clock pin that the clock reaches
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_flop [get_cells -of_objects $pin]]} {
      lappend sinks $pin
    }
  }
  foreach pin [sram_clock_pins] {
    if {[llength [arrival $clock ss $pin]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# flops of the clock that the top's ports of its interface reach or are reached from
proc port_flops {clock patterns} {
  set ports [get_ports $patterns]
  set flops {}
  foreach port $ports {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      if {[is_flop $cell]} {
        dict set flops [get_full_name $cell] 1
      }
    }
  }
  set clock_pins {}
  foreach name [dict keys $flops] {
    set pin [get_pins $name/CLK]
    if {[llength [arrival $clock ss $pin]]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# every SRAM clock pin is a sink of some clock
set failures {}
foreach pin [sram_clock_pins] {
  set reached 0
  foreach {clock patterns} $clock_ports {
    incr reached [llength [arrival $clock ss $pin]]
  }
  if {!$reached} {
    lappend failures "[get_full_name $pin]: no clock arrives"
  }
}

foreach {clock patterns} $clock_ports {
  set sinks [clock_sinks $clock]
  set port_pins [port_flops $clock $patterns]
  if {![llength $port_pins]} {
    lappend failures "$clock: no port register found"
  }
  foreach corner $flat_corners {
    set late {}
    set middle {}
    set untimed 0
    foreach pin $sinks {
      set times [arrival $clock $corner $pin]
      if {![llength $times]} {
        incr untimed
        continue
      }
      lassign $times early latest
      lappend late [list $latest [get_full_name $pin]]
      lappend middle [list [expr {($early + $latest) / 2.0}] [get_full_name $pin]]
    }
    if {![llength $late]} {
      lappend failures "$clock at $corner: no sink is timed"
      continue
    }
    set late [lsort -real -index 0 $late]
    set middle [lsort -real -index 0 $middle]
    lassign [lindex $late end] highest highest_pin
    lassign [lindex $middle 0] low low_pin
    lassign [lindex $middle end] high high_pin
    set skew [expr {$high - $low}]
    puts [format "%s %s: %d sinks, latest %.1f ps (%s)" $clock $corner [llength $late] $highest $highest_pin]
    puts [format "%s %s: midway %.1f (%s) to %.1f ps (%s), skew %.1f ps" $clock $corner $low $low_pin $high $high_pin $skew]
    if {$untimed} {
      lappend failures "$clock at $corner: $untimed sinks without a clock arrival"
    }
    if {$highest > $latency_max} {
      lappend failures [format "%s at %s: insertion %.1f ps over %.1f at %s" $clock $corner $highest $latency_max $highest_pin]
    }
    if {$skew > $skew_max} {
      lappend failures [format "%s at %s: skew %.1f ps over %.1f" $clock $corner $skew $skew_max]
    }

    if {$corner ne $port_corner} {
      continue
    }
    set port_times {}
    foreach pin $port_pins {
      lassign [arrival $clock $corner $pin] early latest
      lappend port_times [list [expr {($early + $latest) / 2.0}] [get_full_name $pin]]
    }
    set port_times [lsort -real -index 0 $port_times]
    lassign [lindex $port_times 0] port_low port_low_pin
    lassign [lindex $port_times end] port_high port_high_pin
    puts [format "%s %s: %d port registers, midway %.1f to %.1f ps" $clock $corner [llength $port_times] $port_low $port_high]
    if {$port_low < $port_latency_min} {
      lappend failures [format "%s at %s: port register %s at %.1f ps, under %.1f" $clock $corner $port_low_pin $port_low $port_latency_min]
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "CLOCK INSERTION FAIL"
  exit 1
}
puts "CLOCK INSERTION PASS"
