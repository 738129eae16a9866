# worst setup and hold slack of each scene, in ps
proc scene_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    set pair {}
    foreach side {max min} {
      set slack [sta::format_time [sta::worst_slack_scene $scene $side] 4]
      if {![string is double -strict $slack]} {
        error "no $side slack at scene [$scene name]: $slack"
      }
      lappend pair $slack
    }
    dict set slacks [$scene name] $pair
  }
  return $slacks
}

# what a repair would take on: slack under a margin at any scene, or a pin over a limit
proc repair_misses {slacks setup_margin hold_margin} {
  set misses {}
  dict for {scene pair} $slacks {
    lassign $pair setup hold
    if {$setup < $setup_margin} {
      lappend misses "setup $setup ps at $scene"
    }
    if {$hold < $hold_margin} {
      lappend misses "hold $hold ps at $scene"
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limits [regexp -all {VIOLATED} $text]
  if {$limits} {
    lappend misses "$limits pins over a slew, capacitance or fanout limit"
  }
  return $misses
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  list [$wire length] [$wire getLength]
}

proc inst_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# master, location and orientation of every instance; pins and wire of every signal net
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [inst_place $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [list [net_pins $net] [wire_summary $net]]
    }
  }
  list $insts $nets
}

# nets that the timer clocks: the trees, their gates and the clock ports
proc clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend found $net
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    } elseif {[llength [$net getBTerms]]} {
      set pin [get_ports -quiet [[lindex [$net getBTerms] 0] getName]]
    } else {
      continue
    }
    if {$pin ne "" && [llength [get_property $pin clocks]]} {
      lappend found $net
    }
  }
  return $found
}

# Registers, latches, the clock trees with their cells, and the port nets are marked dont_touch.
# Returns the marked objects by kind, so that the marks can be taken off again.
proc keep_from_repair {} {
  set block [ord::get_db_block]
  set kept [dict create registers {} tree_cells {} clock_nets {} port_nets {}]
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      dict lappend kept registers $inst
    }
  }
  set clocks [clock_nets]
  foreach net $clocks {
    dict lappend kept clock_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend kept tree_cells [$iterm getInst]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getBTerms]] && [lsearch -exact $clocks $net] < 0} {
      dict lappend kept port_nets $net
    }
  }
  set marked {}
  dict for {kind objects} $kept {
    set objects [lsort -unique $objects]
    dict set kept $kind $objects
    foreach object $objects {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend marked $object
      }
    }
  }
  dict set kept marked $marked
  return $kept
}

proc release_kept {kept} {
  foreach object [dict get $kept marked] {
    $object setDoNotTouch 0
  }
}

# cells that the repair left as and where they were are locked while the rest is legalized
proc lock_unchanged {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name]
        && [dict get $insts $name] eq [inst_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or whose cells were added, resized or moved, lose their wires, so that
# the router lays them anew.
proc clear_changed_wires {before} {
  lassign $before insts nets
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [dict get $insts $name] ne [inst_place $inst]} {
      dict set changed $name 1
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "wires cleared for rerouting: $cleared nets"
}

# cells added, resized, removed and moved, nets rerouted, and slack at each scene before and after
proc report_eco_changes {name before after slacks_before slacks_after misses kept margins} {
  lassign $before insts_before nets_before
  lassign $after insts_after nets_after
  set added {}
  set resized {}
  set moved {}
  dict for {inst place} $insts_after {
    if {![dict exists $insts_before $inst]} {
      dict incr added [lindex $place 0]
    } elseif {[lindex [dict get $insts_before $inst] 0] ne [lindex $place 0]} {
      lappend resized "$inst [lindex [dict get $insts_before $inst] 0] -> [lindex $place 0]"
    } elseif {[dict get $insts_before $inst] ne $place} {
      lappend moved $inst
    }
  }
  set removed {}
  dict for {inst place} $insts_before {
    if {![dict exists $insts_after $inst]} {
      dict incr removed [lindex $place 0]
    }
  }
  set rerouted 0
  dict for {net state} $nets_after {
    if {![dict exists $nets_before $net] || [lindex [dict get $nets_before $net] 1] ne [lindex $state 1]} {
      incr rerouted
    }
  }
  set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
  set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]

  set lines {}
  lassign $margins setup_margin hold_margin
  if {[llength $misses]} {
    lappend lines "repair asked for: [join $misses {; }]"
  } else {
    lappend lines [format "repair asked for: nothing (setup at least %s ps and hold at least %s ps at every scene, no pin over a limit), so nothing was placed or routed" \
      $setup_margin $hold_margin]
  }
  lappend lines [format "cells added %d, resized %d, removed %d, moved %d; nets rerouted %d of %d" \
    $added_count [llength $resized] $removed_count [llength $moved] $rerouted [dict size $nets_after]]
  if {$added_count + [llength $resized] + $removed_count + [llength $moved] + $rerouted == 0} {
    lappend lines "the layout is unchanged"
  }
  lappend lines [format "%-9s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
  dict for {scene pair} $slacks_after {
    lassign [dict get $slacks_before $scene] setup hold
    lappend lines [format "%-9s %13.2f %13.2f %13.2f %13.2f" $scene $setup [lindex $pair 0] $hold [lindex $pair 1]]
  }
  lappend lines [format "kept from repair: %d registers and latches, %d clock tree cells, %d clock nets, %d port nets" \
    [llength [dict get $kept registers]] [llength [dict get $kept tree_cells]] \
    [llength [dict get $kept clock_nets]] [llength [dict get $kept port_nets]]]
  dict for {master count} $added {
    lappend lines "added $count $master"
  }
  dict for {master count} $removed {
    lappend lines "removed $count $master"
  }
  foreach line $resized {
    lappend lines "resized $line"
  }
  foreach inst $moved {
    lappend lines "moved $inst"
  }

  # the log takes the summary, the report each cell too
  set channel [open [report_file $name] w]
  foreach line $lines {
    puts $channel $line
    if {![regexp {^(resized|moved) } $line]} {
      puts "eco: $line"
    }
  }
  close $channel
}
