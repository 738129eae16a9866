source flow/ccu_top/setup.tcl
source flow/lib/eco.tcl

# Power recovery on the repaired ECO database by threshold voltage alone. The patch's new cells and
# rerouted wires add a few microwatts to the top's own power, which this stage takes back. Two kinds
# of cell are swapped for a twin of higher threshold voltage:
# - logic cells in SLVT, for their RVT twin, or their LVT twin where only that keeps the slack;
# - registers and latches in LVT or SLVT, for their RVT twin, which draws less internal power at the
#   clock pin.
# The twins have the same footprint and pins and differ only in the threshold-voltage layers, so no
# cell moves and no wire changes. Candidates are taken in the order of the power that a swap saves at
# TT under the workload: the internal and leakage power that sign-off measured for the cell
# (eco/power_tt.txt), each scaled by the share that the twin saves in the timer's own estimate at TT.
# Each swap stands only where the slack allows it.

# at most this many swaps, which count against the ECO's budget of added and resized cells
set swap_limit 250
# Slack in ps that every path through a swapped cell, or into a swapped register, keeps above its
# scene's worst slack before the swaps, at every scene, for setup and for hold. A swap that lowers any
# scene's worst setup or hold slack is refused too, so no scene's worst path changes.
set swap_margin 5.0

set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
add_hold_floor_scene $macro_masters $::env(SDC) $hold_floor_ss $hold_margin_routed
add_crossing_scene $macro_masters $::env(SDC) $crossing_bound $setup_margin
add_fabric_floor_scene $macro_masters $::env(SDC) $fabric_floor_ff $setup_margin
set_wire_values

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(PNR_DIR)/7_2_power.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
add_quiet_scene $macro_masters $::env(SDC) $spef $hold_margin_routed
# make loads TT as a third corner for this stage, at which sign-off reads power
foreach scene [sta::scenes] {
  if {[$scene name] eq "tt"} {
    set power_scene $scene
  }
}
if {![info exists power_scene]} {
  error "no scene at TT: the stage needs PNR_CORNERS with tt"
}
report_scene_slack 7_2_power_before
set slacks_before [scene_slacks]
set before [layout_snapshot]
with_output_to_variable limits_before {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# the clock tree cells and the cells on port nets stay as they are
set kept [keep_from_repair]
set frozen {}
foreach inst [concat [dict get $kept tree_cells] [dict get $kept port_cells]] {
  dict set frozen [$inst getName] 1
}
release_kept $kept

# The cells on a port's paths stay as they are too: those from each data input to the first registers
# and those from the last registers to each output, the registers included. The scan enable, which
# reaches every scan flop and which both modes hold constant, is left out. Their slack is the port
# budgets of the hand-off, which the chip meets on its side, so they keep the figures of the start.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
set port_path_cells [concat [get_fanout -from $port_inputs -flat -only_cells] \
  [get_fanin -to [all_outputs] -flat -only_cells]]
foreach cell $port_path_cells {
  dict set frozen [get_full_name $cell] 1
}
puts "power recovery: [dict size $frozen] cells on clock trees and port paths kept"
set dont_use {}
foreach name [split [string trim [read_file $::env(DONT_USE_LIST)]] "\n"] {
  dict set dont_use $name 1
}

proc is_sequential {inst} {
  regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]
}

# The pins whose paths a swap changes: the outputs, with every path through them, and a register's or
# latch's data inputs, with every path into them.
proc swap_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend pins through $pin
    } elseif {[is_sequential $inst] && [[$iterm getMTerm] getName] ni {CLK}} {
      lappend pins to $pin
    }
  }
  return $pins
}

# whether every path of the swap's pins keeps, at every scene, the margin above that scene's worst
# setup and hold slack before the swaps, in ps
proc margin_kept {inst slacks margin} {
  foreach {way pin} [swap_pins $inst] {
    foreach scene [sta::scenes] {
      foreach side {max min} index {0 1} {
        set floor [expr {[lindex [dict get $slacks [$scene name]] $index] + $margin}]
        # the path's slack is in the timer's user unit, ps with these libraries
        foreach path [find_timing_paths -$way $pin -path_delay $side -scenes $scene] {
          if {[get_property $path slack] < $floor} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# whether every scene keeps its worst setup and hold slack of before the swaps, to 0.01 ps. A swapped
# cell is slower, but its inputs load their drivers differently, which can speed another path up.
proc worst_slack_kept {slacks} {
  foreach scene [sta::scenes] {
    foreach side {max min} index {0 1} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $side] 4]
      if {$worst < [lindex [dict get $slacks [$scene name]] $index] - 0.01} {
        return 0
      }
    }
  }
  return 1
}

# power of the cell at TT in W, as {internal switching leakage total}
proc tt_power {inst} {
  sta::instance_power [get_cells [$inst getName]] $::power_scene
}

# twins of higher threshold voltage to try, in order, that are approved and not kept from use
proc twins {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return {}
  }
  if {[is_sequential $inst]} {
    set order R
  } elseif {$vt eq "SL"} {
    set order {R L}
  } else {
    return {}
  }
  set found {}
  foreach twin_vt $order {
    set twin ${base}_ASAP7_75t_$twin_vt
    if {[[ord::get_db] findMaster $twin] ne "NULL" && ![dict exists $::dont_use $twin]} {
      lappend found $twin
    }
  }
  return $found
}

# sign-off's internal and leakage power of each cell in uW, by the name that sign-off prints
set measured {}
foreach line [split [string trim [read_file $::env(ECO_POWER_TABLE)]] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    error "unparsed line in $::env(ECO_POWER_TABLE): $line"
  }
  lassign $line name cell internal leakage
  dict set measured $name [list $cell $internal $leakage]
}

# each candidate with the power in uW that its first twin saves at TT under the workload
set candidates {}
set unmeasured 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    continue
  }
  set twins [twins $inst]
  if {![llength $twins]} {
    continue
  }
  set old [[$inst getMaster] getName]
  lassign [tt_power $inst] internal - leakage
  replace_cell [get_cells [$inst getName]] [lindex $twins 0]
  lassign [tt_power $inst] internal_twin - leakage_twin
  replace_cell [get_cells [$inst getName]] $old
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict exists $measured $plain] && [lindex [dict get $measured $plain] 0] eq $old} {
    lassign [dict get $measured $plain] - internal_measured leakage_measured
  } else {
    # a cell that sign-off did not measure as it is now counts with the timer's own estimate
    set internal_measured [expr {$internal * 1e6}]
    set leakage_measured [expr {$leakage * 1e6}]
    incr unmeasured
  }
  set saving 0.0
  foreach share_of [list [list $internal_measured $internal $internal_twin] [list $leakage_measured $leakage $leakage_twin]] {
    lassign $share_of amount own twin
    if {$own > 0} {
      set saving [expr {$saving + $amount * ($own - $twin) / $own}]
    }
  }
  lappend candidates [list $saving [$inst getName]]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]

set swaps {}
set refused 0
foreach candidate $candidates {
  if {[llength $swaps] >= $swap_limit} {
    break
  }
  set name [lindex $candidate 1]
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  set power [tt_power $inst]
  set new ""
  foreach twin [twins $inst] {
    replace_cell [get_cells $name] $twin
    if {[margin_kept $inst $slacks_before $swap_margin] && [worst_slack_kept $slacks_before]} {
      set new $twin
      break
    }
  }
  if {$new eq ""} {
    replace_cell [get_cells $name] $old
    incr refused
    continue
  }
  lappend swaps [list $name $old $new [lindex $power 3] [lindex [tt_power $inst] 3] [lindex $candidate 0]]
}

set slacks_after [scene_slacks]
with_output_to_variable limits_after {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set channel [open [report_file 7_2_power_swaps] w]
set total_before 0.0
set total_after 0.0
set kinds {}
set total_saving 0.0
foreach swap $swaps {
  lassign $swap name old new power power_new saving
  set total_saving [expr {$total_saving + $saving}]
  set total_before [expr {$total_before + $power}]
  set total_after [expr {$total_after + $power_new}]
  dict incr kinds "[regsub {^.*_ASAP7_75t_} $old {}] to [regsub {^.*_ASAP7_75t_} $new {}]"
}
puts $channel [format "swapped %d of %d candidates (limit %d), %s; %d refused for slack" [llength $swaps] \
  [llength $candidates] $swap_limit [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] $refused]
puts $channel [format "saving of the swapped cells at TT under the workload, estimated: %.3f uW; %d candidates not in the measured table" \
  $total_saving $unmeasured]
puts $channel [format "power of the swapped cells at TT, default activity: %.3f uW before, %.3f uW after" \
  [expr {$total_before * 1e6}] [expr {$total_after * 1e6}]]
puts $channel [format "%-12s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
set failures {}
dict for {scene pair} $slacks_after {
  lassign [dict get $slacks_before $scene] setup hold
  lassign $pair setup_after hold_after
  puts $channel [format "%-12s %13.2f %13.2f %13.2f %13.2f" $scene $setup $setup_after $hold $hold_after]
  if {$setup_after < $setup - 0.01} {
    lappend failures "setup at $scene fell from $setup to $setup_after ps"
  }
  if {$hold_after < $hold - 0.01} {
    lappend failures "hold at $scene fell from $hold to $hold_after ps"
  }
}
set violators_before [regexp -all {VIOLATED} $limits_before]
set violators_after [regexp -all {VIOLATED} $limits_after]
puts $channel "pins over a slew, capacitance or fanout limit: $violators_before before, $violators_after after"
if {$violators_after > $violators_before} {
  lappend failures "$violators_after pins over a limit, against $violators_before before"
}
foreach swap $swaps {
  lassign $swap name old new power power_new saving
  puts $channel [format "swap %s %s -> %s saves %.4f uW under the workload (%.4f -> %.4f uW at default activity)" \
    $name $old $new $saving [expr {$power * 1e6}] [expr {$power_new * 1e6}]]
}
close $channel
puts [format "power recovery: %d cells swapped, an estimated %.3f uW less at TT under the workload" [llength $swaps] \
  $total_saving]
if {[llength $failures]} {
  error "power recovery made timing worse: [join $failures {; }]"
}

# No cell may move and no wire change, which a comparison of the layout before and after shows.
set after [layout_snapshot]
if {[lindex $before 1] ne [lindex $after 1]} {
  error "power recovery changed the wiring"
}
dict for {name place} [lindex $after 0] {
  if {[lrange [dict get [lindex $before 0] $name] 1 end] ne [lrange $place 1 end]} {
    error "power recovery moved $name"
  }
}
report_scene_slack 7_2_power

global_connect
save_stage 7_2_power
write_verilog -remove_cells $physical_cells $::env(PNR_DIR)/7_2_power.v
