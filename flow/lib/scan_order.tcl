set block [ord::get_db_block]
set db [ord::get_db]

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# nearest first from a start point; items are {key x y}
proc scan_walk {items start} {
  set walk {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $items]} {incr i} {
      set distance [scan_distance $here [lrange [lindex $items $i] 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend walk [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $walk
}

# mean clock arrival of a register at the scene, midway between early and late, in ps
proc scan_clock_arrival {inst scene} {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  expr {($early + $late) / 2.0}
}

# Groups nearest first, but a group whose clock comes later than that of the group just left costs
# scan_late_cost um for each ps, since that hop needs hold delay. Items are {key x y arrival}.
proc scan_group_walk {items start} {
  set walk {}
  set here $start
  set arrival ""
  while {[llength $items]} {
    set best 0
    set best_cost -1
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] key x y next
      set cost [scan_distance $here [list $x $y]]
      if {$arrival ne ""} {
        set cost [expr {$cost + [dbu $::scan_late_cost] * max(0.0, $next - $arrival + $::scan_late_allowance)}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    lassign [lindex $items $best] key x y arrival
    lappend walk $key
    set here [list $x $y]
    set items [lreplace $items $best $best]
  }
  return $walk
}

# chains as the placement stitch left them
set chain_header {}
set chain_elements {}
set exempt_lines {}
set current ""
foreach line [split [read_file $scan_order_input] "\n"] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    exempt { lappend exempt_lines $line }
    chain {
      set current [lindex $words 1]
      dict set chain_header $current $line
      dict set chain_elements $current {}
    }
    flop - lockup - partition { dict lappend chain_elements $current [lrange $words 0 end] }
    "" {}
    default { error "$scan_order_input: cannot read '$line'" }
  }
}
if {![dict size $chain_elements]} {
  error "$scan_order_input lists no chain"
}

# Each chain's registers are grouped by the clock net at their clock pin, the groups taken nearest
# first from the chain's input, and the registers of a group nearest first from where the last
# group ended.
set ordered {}
set report_lines {}
dict for {chain elements} $chain_elements {
  set flops {}
  set rest {}
  foreach element $elements {
    if {[lindex $element 0] eq "flop" && ![llength $rest]} {
      set inst [$block findInst [lindex $element 1]]
      if {$inst eq "NULL"} {
        error "chain $chain: register [lindex $element 1] not found"
      }
      lappend flops $inst
    } else {
      lappend rest $element
    }
  }

  set groups {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "register [$inst getName] has no clock net"
    }
    dict lappend groups [$clock_net getName] $inst
  }
  set centroids {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    set arrival 0.0
    foreach inst $members {
      lassign [scan_centre $inst] u v
      incr x $u
      incr y $v
      set arrival [expr {$arrival + [scan_clock_arrival $inst $scan_order_scene]}]
    }
    set count [llength $members]
    lappend centroids [list $leaf [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}]]
  }

  # the element after the chain's registers takes the last one
  if {[llength $rest]} {
    set tail [[$block findInst [lindex $rest 0 1]] findITerm D]
  } else {
    set tail [[$block findInst scan_out_gate_$chain] findITerm A]
  }
  set tail_place [scan_centre [$tail getInst]]

  set head_buffer [$block findInst scan_in_buffer_$chain]
  if {$head_buffer eq "NULL"} {
    error "chain $chain has no input buffer"
  }
  set head_net [[$head_buffer findITerm Y] getNet]
  set here [scan_centre $head_buffer]
  set walk {}
  set boundaries {}
  set wire_before 0
  set previous $here
  foreach inst $flops {
    set wire_before [expr {$wire_before + [scan_distance $previous [scan_centre $inst]]}]
    set previous [scan_centre $inst]
  }
  # the group nearest the chain's end is walked last
  set last [lindex [scan_walk $centroids $tail_place] 0]
  set order [scan_group_walk [lsearch -all -inline -not -index 0 $centroids $last] $here]
  foreach leaf [concat $order [list $last]] {
    set items [lmap inst [dict get $groups $leaf] { list $inst {*}[scan_centre $inst] }]
    set members [scan_walk $items $here]
    if {[llength $walk]} {
      lappend boundaries [llength $walk]
    }
    lappend walk {*}$members
    set here [scan_centre [lindex $members end]]
  }

  set net $head_net
  set wire_after 0
  set previous [scan_centre $head_buffer]
  foreach inst $walk {
    scan_connect [$inst findITerm SI] $net
    set net [scan_output_net $inst scan_order_net_[$inst getId]]
    set wire_after [expr {$wire_after + [scan_distance $previous [scan_centre $inst]]}]
    set previous [scan_centre $inst]
  }
  scan_connect $tail $net
  dict set ordered $chain [list $walk $boundaries $rest]
  lappend report_lines [format "chain %s: %d registers in %d clock groups, register wire %.1f um before, %.1f um after, %.1f um to the chain's end" \
    $chain [llength $walk] [dict size $groups] [microns $wire_before] [microns $wire_after] \
    [microns [scan_distance [scan_centre [lindex $walk end]] $tail_place]]]
}

# buffers that served only the old order
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}

# A hop between groups that misses hold by more than a few hold buffers would mend gets a lockup
# latch on the leaf of the group it leaves, so that the bit is captured half a period later.
estimate_parasitics -placement
set lockup_count 0
set lockups {}
dict for {chain entry} $ordered {
  lassign $entry walk boundaries rest
  foreach position $boundaries {
    set launch [lindex $walk [expr {$position - 1}]]
    set capture [lindex $walk $position]
    set slack [get_property [get_pins [$capture getName]/SI] slack_min]
    if {$slack eq "INF" || $slack >= -$scan_lockup_miss} {
      continue
    }
    if {$scan_lockup_master eq ""} {
      error "chain $chain: [$capture getName]/SI misses hold by [expr {-$slack}] ps, and this level takes no lockup latch"
    }
    set name scan_lockup_${chain}_group_$position
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] $name]
    set crossing [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect [[$launch findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $crossing
    scan_connect [$capture findITerm SI] $crossing
    $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
    $latch setPlacementStatus PLACED
    dict set lockups $chain $position $name
    incr lockup_count
  }
}
puts "scan order: [dict size $ordered] chains, $lockup_count lockup latches between clock groups, $removed buffers removed"

# chain list for the shift check
set channel [open $scan_order_output w]
foreach line $exempt_lines {
  puts $channel $line
}
set report [open [report_file [file rootname [file tail $scan_order_output]]_order] w]
foreach chain [lsort -integer [dict keys $ordered]] {
  lassign [dict get $ordered $chain] walk boundaries rest
  puts $channel [dict get $chain_header $chain]
  for {set i 0} {$i < [llength $walk]} {incr i} {
    if {[dict exists $lockups $chain $i]} {
      puts $channel "lockup [dict get $lockups $chain $i]"
    }
    puts $channel "flop [[lindex $walk $i] getName]"
  }
  foreach element $rest {
    puts $channel [join $element]
  }
}
foreach line $report_lines {
  puts $report $line
}
puts $report "lockup latches between clock groups: $lockup_count"
close $channel
close $report
