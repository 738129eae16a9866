# The functional patch: data written by scripts/eco_patch.py, applied to the routed database

# a net of the patch: new, or found in the database by register, port or macro pin
proc patch_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "register $name is not in the database"
      }
      set net [[$inst findITerm QN] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    macro {
      set pin [lindex [split $name /] end]
      set inst [$block findInst [string range $name 0 end-[expr {[string length $pin] + 1}]]]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    }
    default {
      error "unknown kind $kind of net $name"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $kind $name"
  }
  return $net
}

proc patch_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc is_kept_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER)} [$master getName]]}
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Gates left without a load once the changed registers take their new inputs are removed, back along
# their inputs. Returns the removed instances' names and masters.
proc sweep_dead_gates {nets} {
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_kept_cell $inst]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [$other getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach name [lsort -unique $outputs] {
      odb::dbNet_destroy [$block findNet $name]
    }
    lappend names {*}$inputs
  }
  return $removed
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells start at the mean of their placed neighbours' pins, a few rounds so that a gate among
# new gates alone follows them, and the legalizer then finds them room.
proc seed_new_cells {insts placed} {
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
            lassign [inst_centre $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $placed [$inst getName]]} {
      error "new cell [$inst getName] has no placed neighbour"
    }
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The clock net among those of the given registers whose driver stands nearest, weighed by the new
# registers that it has taken already, so that one gate's leaf does not take a whole bus.
proc nearest_clock_net {inst siblings taken_name} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set here [inst_centre $inst]
  set best ""
  set best_cost -1
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} {
      error "register $name is not in the database"
    }
    set net [[$sibling findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set where [expr {$driver eq "NULL" ? [inst_centre $sibling] : [inst_centre [$driver getInst]]}]
    set count [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
    set cost [expr {[distance $here $where] * (1 + $count)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  dict incr taken [$best getName]
  return $best
}

# mean place of the registers that a clock net already drives
proc sink_centre {net inst} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink ne $inst && [$iterm isInputSignal]} {
      lassign [inst_centre $sink] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# chains as the stitch wrote them: a list of {header entries}
proc read_chains {path} {
  set chains {}
  set exempt {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      lappend chains [list $line {}]
    } elseif {[string match "exempt *" $line] || [llength $chains] == 0} {
      lappend exempt $line
    } else {
      set last [lindex $chains end]
      lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list $line]]]
    }
  }
  close $channel
  list $exempt $chains
}

proc write_chains {path exempt chains} {
  set channel [open $path w]
  foreach line $exempt {
    puts $channel $line
  }
  foreach chain $chains {
    lassign $chain header entries
    set count 0
    foreach entry $entries {
      if {[entry_kind $entry] eq "flop"} {
        incr count
      }
    }
    puts $channel [regsub {flops [0-9]+$} $header "flops $count"]
    foreach entry $entries {
      puts $channel $entry
    }
  }
  close $channel
}

# a chain entry is a line "KIND NAME", where a name keeps the backslashes of the database
proc entry_kind {entry} {
  lindex [split $entry " "] 0
}

proc entry_name {entry} {
  string range $entry [expr {[string first " " $entry] + 1}] end
}

proc chain_length {chain} {
  set count 0
  foreach entry [lindex $chain 1] {
    if {[entry_kind $entry] eq "flop"} {
      incr count
    }
  }
  return $count
}

# Each new register joins the chain of its clock whose nearest register stands closest, after that
# register and ahead of another register, so that no lockup or partition moves. Chains of one clock
# end within one register of each other.
proc join_chains {registers chains clock} {
  set block [ord::get_db_block]
  set members {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[string match "* clock $clock *" [lindex $chains $index 0]]} {
      lappend members $index
    }
  }
  if {![llength $members]} {
    error "no chain of clock $clock"
  }
  set total [llength $registers]
  foreach index $members {
    incr total [chain_length [lindex $chains $index]]
  }
  set low [expr {$total / [llength $members]}]
  set extra [expr {$total % [llength $members]}]

  # every pair of register and chain, nearest first
  set pairs {}
  foreach inst $registers {
    set here [inst_centre $inst]
    foreach index $members {
      set entries [lindex $chains $index 1]
      set best -1
      set best_distance -1
      for {set position 0} {$position < [llength $entries] - 1} {incr position} {
        set entry [lindex $entries $position]
        set next [lindex $entries [expr {$position + 1}]]
        if {[entry_kind $entry] ne "flop" || [entry_kind $next] ne "flop"} {
          continue
        }
        set span [distance $here [inst_centre [$block findInst [entry_name $entry]]]]
        if {$best_distance < 0 || $span < $best_distance} {
          set best $position
          set best_distance $span
        }
      }
      if {$best >= 0} {
        lappend pairs [list $best_distance [$inst getName] $index $best]
      }
    }
  }
  set pairs [lsort -integer -index 0 [lsort -index 1 $pairs]]

  set added {}
  foreach index $members {
    dict set added $index 0
  }
  set placed {}
  set left [llength $registers]
  foreach pair $pairs {
    lassign $pair span name index position
    if {[dict exists $placed $name]} {
      continue
    }
    set length [expr {[chain_length [lindex $chains $index]] + [dict get $added $index]}]
    set full [expr {$length >= $low + 1 || ($length >= $low && $extra == 0)}]
    if {$full} {
      continue
    }
    # the registers still to place must cover every other chain's shortfall
    set need 0
    foreach other $members {
      set other_length [expr {[chain_length [lindex $chains $other]] + [dict get $added $other]}]
      if {$other != $index && $other_length < $low} {
        incr need [expr {$low - $other_length}]
      }
    }
    if {$left - 1 < $need} {
      continue
    }
    if {$length >= $low} {
      incr extra -1
    }
    dict incr added $index
    dict set placed $name [list $index [entry_name [lindex $chains $index 1 $position]]]
    incr left -1
  }
  if {$left} {
    error "$left new registers found no chain"
  }

  # stitch: the new register takes the scan input of the register after it
  dict for {name where} $placed {
    lassign $where index after
    set inst [$block findInst $name]
    set entries [lindex $chains $index 1]
    set position [lsearch -exact $entries "flop $after"]
    set previous [$block findInst $after]
    set next [$block findInst [entry_name [lindex $entries [expr {$position + 1}]]]]
    set shift_net [[$previous findITerm QN] getNet]
    if {[[$next findITerm SI] getNet] ne $shift_net} {
      error "chain $index: [$next getName] is not fed by [$previous getName]"
    }
    patch_connect $inst SI $shift_net
    patch_connect $inst SE [[$previous findITerm SE] getNet]
    patch_connect $next SI [[$inst findITerm QN] getNet]
    lset chains $index 1 [linsert $entries [expr {$position + 1}] "flop $name"]
    puts "scan: $name joins chain $index after $after"
  }
  return $chains
}
