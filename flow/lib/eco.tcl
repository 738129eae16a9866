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

# the encoded wire, so that a wire moved at equal length also counts as rerouted
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set code {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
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
      dict set nets [$net getName] [list [net_pins $net] [wire_code $net]]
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

# Registers, latches, the clock trees with their cells, the port nets and the cells on them are marked
# dont_touch. A resized or moved port cell would move a pin of its port net, whose wiring then could
# not stay as routed.
# Returns the marked objects by kind, so that the marks can be taken off again.
proc keep_from_repair {} {
  set block [ord::get_db_block]
  set kept [dict create registers {} tree_cells {} clock_nets {} port_nets {} port_cells {}]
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
      foreach iterm [$net getITerms] {
        dict lappend kept port_cells [$iterm getInst]
      }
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

# The router moves routed neighbours out of its way, dont_touch or not. While the changed nets are
# routed, each held net's wire is therefore detached and its shapes stand in as special wiring,
# which the router leaves alone. A special net keeps no non-default spacing, so the shapes of a net
# with such a rule are laid as blockages with the rule's spacing instead, except on M1 and where
# they meet a port or macro pin. The router's final count would take a blockage on the net's own
# metal or pin for a fault.
proc hold_wiring {nets} {
  set block [ord::get_db_block]
  set held {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    set pins [pin_boxes $net]
    set blockages {}
    set all_pieces {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set pieces {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$rule eq "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
          continue
        }
        foreach box [$via getBoxes] {
          lappend pieces [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set box [$shape getBox]
        lappend pieces [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend all_pieces {*}$pieces
    }

    # pieces on M1, on a pin, or on metal that such a piece touches stay special wiring
    set special {}
    set blocked {}
    foreach piece $all_pieces {
      if {$rule eq "NULL" || [[lindex $piece 0] getNumber] <= [lowest_metal]
          || [touches_any [lrange $piece 1 end] $pins]} {
        lappend special $piece
      } else {
        lappend blocked $piece
      }
    }
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach piece $blocked {
        if {[touches_same_layer $piece $special]} {
          lappend special $piece
          set grown 1
        } else {
          lappend rest $piece
        }
      }
      set blocked $rest
    }

    foreach piece $special {
      odb::dbSBox_create $swire {*}$piece NONE
    }
    foreach piece $blocked {
      set layer [lindex $piece 0]
      set blockage [odb::dbObstruction_create $block {*}$piece]
      $blockage setExceptPGNetsObstruction
      if {[$layer getType] eq "ROUTING"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
          $blockage setMinSpacing [$layer_rule getSpacing]
        }
      }
      lappend blockages $blockage
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $blockages]
  }
  return $held
}

proc lowest_metal {} {
  [[ord::get_db_tech] findRoutingLayer 1] getNumber
}

# boxes of the net's port pins and macro pins
proc pin_boxes {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc touches_same_layer {piece pieces} {
  set layer [lindex $piece 0]
  set boxes {}
  foreach other $pieces {
    if {[lindex $other 0] eq $layer} {
      lappend boxes [lrange $other 1 end]
    }
  }
  touches_any [lrange $piece 1 end] $boxes
}

proc touches_any {corners boxes} {
  lassign $corners x1 y1 x2 y2
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
      return 1
    }
  }
  return 0
}

# Where the router's count finds a fault at a blockage, against wiring that it cannot move, that
# net's blockages on the layer become plain special wiring again. The markers name no blockage, so
# they are matched by place. Returns the nets and layers eased.
proc ease_blockages {held_name} {
  upvar $held_name held
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return {}
  }
  set markers {}
  foreach marker [$category getAllMarkers] {
    set layer [$marker getTechLayer]
    if {$layer ne "NULL"} {
      set box [$marker getBBox]
      dict lappend markers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set eased {}
  for {set index 0} {$index < [llength $held]} {incr index} {
    foreach blockage [lindex $held $index 3] {
      set box [$blockage getBBox]
      set layer [$box getTechLayer]
      if {![dict exists $markers $layer] || [dict exists $eased "$index $layer"]} {
        continue
      }
      set reach [$blockage getMinSpacing]
      set corners [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      if {[touches_any $corners [dict get $markers $layer]]} {
        dict set eased "$index $layer" [list $index $layer]
      }
    }
  }

  set names {}
  dict for {key entry} $eased {
    lassign $entry index layer
    lassign [lindex $held $index] net wire swire blockages
    set kept {}
    foreach blockage $blockages {
      set box [$blockage getBBox]
      if {[$box getTechLayer] eq $layer} {
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        odb::dbObstruction_destroy $blockage
      } else {
        lappend kept $blockage
      }
    }
    lset held $index 3 $kept
    lappend names "[$net getName] [$layer getName]"
  }
  return $names
}

proc release_wiring {held} {
  foreach entry $held {
    lassign $entry net wire swire blockages
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# design rule violations of the whole routed layout, each as its kind, layer and box
proc rule_violations {name} {
  drt::check_drc -output_file [report_file $name]
  set found {}
  foreach kind [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      set layer [$marker getTechLayer]
      lappend found [list [$kind getName] [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# The routed layout may carry violations from before the stage (the top's M8 and M9 straps), so
# only new ones stop it.
proc check_new_violations {before name} {
  set after [rule_violations $name]
  set new {}
  foreach violation $after {
    if {[lsearch -exact $before $violation] < 0} {
      lappend new $violation
    }
  }
  puts "design rule violations: [llength $before] before the repair, [llength $after] after it, [llength $new] new"
  if {[llength $new]} {
    error "[llength $new] new design rule violations, the first [lindex $new 0], see [report_file $name]"
  }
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
  # a rerouted net with its pins and cells as before was moved aside by the router
  set rerouted 0
  set aside 0
  dict for {net state} $nets_after {
    if {![dict exists $nets_before $net] || [lindex [dict get $nets_before $net] 1] ne [lindex $state 1]} {
      incr rerouted
      if {[dict exists $nets_before $net] && [lindex [dict get $nets_before $net] 0] eq [lindex $state 0]} {
        set untouched 1
        foreach pin [lindex $state 0] {
          set inst [join [lrange [split $pin /] 0 end-1] /]
          if {$inst ne "" && [dict exists $insts_before $inst] && [dict get $insts_before $inst] ne [dict get $insts_after $inst]} {
            set untouched 0
          }
        }
        incr aside $untouched
      }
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
  lappend lines [format "cells added %d, resized %d, removed %d, moved %d; nets rerouted %d of %d, %d of them moved aside" \
    $added_count [llength $resized] $removed_count [llength $moved] $rerouted [dict size $nets_after] $aside]
  if {$added_count + [llength $resized] + $removed_count + [llength $moved] + $rerouted == 0} {
    lappend lines "the layout is unchanged"
  }
  lappend lines [format "%-9s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
  dict for {scene pair} $slacks_after {
    lassign [dict get $slacks_before $scene] setup hold
    lappend lines [format "%-9s %13.2f %13.2f %13.2f %13.2f" $scene $setup [lindex $pair 0] $hold [lindex $pair 1]]
  }
  lappend lines [format "kept from repair: %d registers and latches, %d clock tree cells, %d clock nets, %d port nets, %d port cells" \
    [llength [dict get $kept registers]] [llength [dict get $kept tree_cells]] \
    [llength [dict get $kept clock_nets]] [llength [dict get $kept port_nets]] [llength [dict get $kept port_cells]]]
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
