# clock pins of the SRAMs, given by each level as {master {pin ...} ...}
proc macro_clock_iterms {macro_clock_pins} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} {
      continue
    }
    foreach pin [dict get $macro_clock_pins $master] {
      lappend found [$inst findITerm $pin]
    }
  }
  return $found
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net while it runs and are hung on the register tree after.
proc detach_macro_clocks {macro_clock_pins} {
  set detached {}
  foreach iterm [macro_clock_iterms $macro_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend detached $iterm [$net getName]
    $iterm disconnect
  }
  return $detached
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# nets below a clock net through tree buffers alone, so that no gate lies between
proc tree_nets {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found [$out getNet]
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each detached pin gets a buffer of its own, on the parent net of the leaf that is nearest to it.
# A pin hung on the leaf itself would come after that leaf's registers, by the wire to
# the pin and its load, and the SRAM's inputs would need more hold buffers.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set leaves {}
  foreach {iterm net_name} $detached {
    if {![dict exists $leaves $net_name]} {
      set candidates {}
      foreach net [tree_nets [$block findNet $net_name]] {
        if {[drives_flops $net]} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend candidates [list $driver {*}[iterm_centre $driver]]
            }
          }
        }
      }
      if {![llength $candidates]} {
        error "no register leaf of the tree on $net_name"
      }
      dict set leaves $net_name $candidates
    }

    lassign [iterm_centre $iterm] x y
    set nearest ""
    set best 0
    foreach candidate [dict get $leaves $net_name] {
      lassign $candidate driver u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $driver
        set best $distance
      }
    }
    set leaf [$nearest getInst]
    set parent [[$leaf findITerm A] getNet]

    set name [string map {\\ "" [ _ ] _ . _ / _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # first place just outside the halo on the pin's side; detailed placement makes it legal
    set box [[$iterm getInst] getBBox]
    set step [dbu 6.0]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {$x - $step}] $y] [list [expr {[$box xMax] - $x}] [expr {$x + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {$y - $step}]] [list [expr {[$box yMax] - $y}] $x [expr {$y + $step}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] -> px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on its own buffer from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName]]
  }
}

# Latency of each clock at every scene, registers and SRAM clock pins together, early and late as
# the timer reads them with derates.
proc report_clock_tree {name macro_clock_pins} {
  set channel [open [report_file $name] w]
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set_scene $scene_name
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set pins [all_registers -clock $clock -edge_triggered -clock_pins]
      foreach iterm [macro_clock_iterms $macro_clock_pins] {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set early {}
      set late {}
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene_name $pin]
        if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> low high]} {
          lappend early $low
          lappend late $high
        }
      }
      if {![llength $late]} {
        continue
      }
      puts $channel [format "%-9s %s: %d of %d sinks, early %.1f to %.1f ps, late %.1f to %.1f ps" $scene_name \
        $clock_name [llength $late] [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
  }
  set_scene [[lindex [sta::scenes] 0] name]
  close $channel
}

# mean latency of a clock's flops at one scene, midway between early and late, in ps
proc mean_flop_latency {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no flop of $clock is timed at $scene"
  }
  expr {$total / $count}
}

# Buffers are chained at the clock port, ahead of the tree, until the flops' mean latency at the scene
# comes within half a stage of the target.
proc delay_clock_root {clock scene target head master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set latency [mean_flop_latency $clock $scene]
  set stage 0.0
  set added 0
  while {$latency + $stage / 2 < $target} {
    insert_buffer -net [$port getNet] -buffer_cell [expr {$added ? $master : $head}] -location $location \
      -buffer_name clkdelay_${clock}_$added -net_name clkdelay_${clock}_$added
    incr added
    estimate_parasitics -placement
    set next [mean_flop_latency $clock $scene]
    set stage [expr {$next - $latency}]
    set latency $next
    if {$stage <= 0.0} {
      error "a delay buffer on $clock added no latency"
    }
  }
  puts [format "%s: %d delay buffers at the port, flops at %.1f ps mean at %s" $clock $added $latency $scene]
}

# Tree buffers whose output slew at any scene is over the limit get the next larger cell of the list,
# round by round, until none is. The builder sizes a cell for the loads that it sees at the time, so a
# level that is filled later can be left driving far more (23 leaf buffers on one BUFx8, at a 96 ps
# edge), and its registers then become the latest sinks. The walk follows buffers and clock gates from
# each clock port.
proc size_slow_clock_drivers {clocks buffers limit} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set pending {}
    foreach clock $clocks {
      lappend pending [[$block findBTerm $clock] getNet]
    }
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![is_repeater $inst] && ![string match ICG* $master]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
            set index [lsearch -exact $buffers $master]
            if {$index < 0 || $index == [llength $buffers] - 1} {
              continue
            }
            set slew [get_property [get_pins [$inst getName]/[[$out getMTerm] getName]] slew_max]
            if {$slew > $limit} {
              replace_cell $inst [lindex $buffers [expr {$index + 1}]]
              incr changed
            }
          }
        }
      }
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  puts [format "clock tree: %d buffers sized up for a slew over %.1f ps" $sized $limit]
}
