set block [ord::get_db_block]
set db [ord::get_db]

# exempt patterns and their reasons
set exempt_patterns {}
foreach line [split [read_file $scan_exempt_list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend exempt_patterns [lindex $line 0] [lrange $line 1 end]
  }
}

proc exempt_reason {name} {
  foreach {pattern reason} $::exempt_patterns {
    if {[string match $pattern $name]} {
      return [join $reason]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock of a register is the port found by walking back through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# registers to stitch, by clock; plain flops must all be exempt
set registers {}
set exempt_found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict lappend registers [clock_port $inst] $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set reason [exempt_reason [$inst getName]]
    if {$reason eq ""} {
      error "register [$inst getName] ($master) is neither scanned nor exempt"
    }
    lappend exempt_found [$inst getName] $reason
  }
}
dict for {clock insts} $registers {
  if {![dict exists $scan_clock_chains $clock]} {
    error "[llength $insts] scan registers on $clock, which has no chains"
  }
}

# Registers of one clock are cut into strips across the edge that holds the scan pins, one strip
# per chain. Each strip is cut again into an even number of bands no wider than twice the band width,
# and the chain runs away from the pins in one band and back in the next, so that it starts and
# ends near its pins.
set chain_elements {}
dict for {clock chains} $scan_clock_chains {
  set count [llength $chains]
  set pins [lmap chain $chains { port_centre scan_in\[$chain\] }]
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set core [$block getCoreArea]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set across 1
    set along 2
    set pins_low [expr {[lindex $ys 0] < ([$core yMin] + [$core yMax]) / 2}]
  } else {
    set across 2
    set along 1
    set pins_low [expr {[lindex $xs 0] < ([$core xMin] + [$core xMax]) / 2}]
  }
  set outward [expr {$pins_low ? "-increasing" : "-decreasing"}]
  set inward [expr {$pins_low ? "-decreasing" : "-increasing"}]

  set placed [lmap inst [dict get $registers $clock] { list $inst {*}[centre $inst] }]
  set placed [lsort -integer -index $across $placed]
  set total [llength $placed]
  set order [lsort -integer -indices [lmap pin $pins { lindex $pin [expr {$across - 1}] }]]
  set start 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set size [expr {$total / $count + ($strip < $total % $count)}]
    set members [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size

    set low [lindex $members 0 $across]
    set span [expr {[lindex $members end $across] - $low + 1}]
    set bands [expr {2 * max(1, int(ceil($span / (2.0 * [dbu $scan_band_width]))))}]
    set band_members [lrepeat $bands {}]
    foreach member $members {
      set band [expr {min($bands - 1, int(($bands * ([lindex $member $across] - $low)) / $span))}]
      lset band_members $band [concat [lindex $band_members $band] [list $member]]
    }
    set walk {}
    for {set band 0} {$band < $bands} {incr band} {
      set direction [expr {$band % 2 ? $inward : $outward}]
      lappend walk {*}[lsort -integer $direction -index $along [lindex $band_members $band]]
    }
    set chain [lindex $chains [lindex $order $strip]]
    dict set chain_elements $chain [lmap member $walk { list flop [lindex $member 0] }]
  }
}

# Chains of the partition's clock then run through each partition in turn, west to east. A lockup
# latch on the top's clock ahead of each partition holds the bit through the clock's high phase, so
# that skew between the levels can't let a bit pass two registers in one cycle.
set partitions {}
if {[info exists scan_partition_master]} {
  set partitions [lmap entry [lsort -integer -index 1 [lmap inst [instances_of $scan_partition_master] {
    list $inst [lindex [centre $inst] 0]
  }]] { lindex $entry 0 }]
  foreach chain [dict get $scan_clock_chains $scan_partition_clock] {
    foreach partition $partitions {
      dict lappend chain_elements $chain [list partition $partition]
    }
  }
}

# stitching
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_gate_master AND2x2_ASAP7_75t_L
set net_count 0
set lockup_names {}
dict for {chain elements} $chain_elements {
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $in_net
  }

  # every port meets a buffer first
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_master] scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[port_centre scan_in\[$chain\]]
  $buffer setPlacementStatus PLACED
  set position 0
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      reconnect [$inst findITerm SI] $previous
      set previous [net_of [$inst findITerm QN] scan_net_[incr net_count]]
      continue
    }

    set latch_name scan_lockup_${chain}_[incr position]
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] $latch_name]
    set crossing [odb::dbNet_create $block ${latch_name}_q]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$block findBTerm $scan_partition_clock] getNet]
    [$latch findITerm Q] connect $crossing
    set pin [[$inst findITerm scan_in\[$chain\]] getBBox]
    $latch setLocation [$pin xMin] [$pin yMin]
    $latch setPlacementStatus PLACED

    # the partition's scan input is held at the RTL's 0 in func mode, as its scan output is
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] scan_in_gate_${chain}_$position]
    [$gate findITerm A] connect $crossing
    [$gate findITerm B] connect $scan_enable_net
    set gated [odb::dbNet_create $block ${latch_name}_gated]
    [$gate findITerm Y] connect $gated
    $gate setLocation [$pin xMin] [$pin yMin]
    $gate setPlacementStatus PLACED
    reconnect [$inst findITerm scan_in\[$chain\]] $gated
    dict set lockup_names $chain $inst $latch_name
    set previous [net_of [$inst findITerm scan_out\[$chain\]] scan_net_[incr net_count]]
  }

  # The chain's end reaches the scan output through an AND with scan_en, so that in func mode the
  # output keeps the 0 that the RTL ties it to and does not follow the last register.
  set gate [odb::dbInst_create $block [$db findMaster $scan_gate_master] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set previous [odb::dbNet_create $block scan_out_net_$chain]
  [$gate findITerm Y] connect $previous
  $gate setLocation {*}[port_centre scan_out\[$chain\]]
  $gate setPlacementStatus PLACED

  # The scan output keeps its port buffer if it has one, which then takes the gate's net.
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    reconnect [[$driver getInst] findITerm A] $previous
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_master] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[port_centre scan_out\[$chain\]]
    $buffer setPlacementStatus PLACED
  }
}

# tie cells left with no load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "scan stitch: [dict size $chain_elements] chains, $removed tie cells removed, [expr {[llength $exempt_found] / 2}] exempt registers"

# chain list for the shift check, and lengths with their wire from pin to pin
set channel [open $::env(PNR_DIR)/$scan_stage.chains w]
set report [open [report_file $scan_stage] w]
foreach {name reason} $exempt_found {
  puts $channel "exempt $name $reason"
}
foreach chain [lsort -integer [dict keys $chain_elements]] {
  set elements [dict get $chain_elements $chain]
  set flops 0
  set clock ""
  set wire 0
  set here [port_centre scan_in\[$chain\]]
  foreach element $elements {
    set there [centre [lindex $element 1]]
    set wire [expr {$wire + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set here $there
    if {[lindex $element 0] eq "flop"} {
      incr flops
      set clock [clock_port [lindex $element 1]]
    }
  }
  set there [port_centre scan_out\[$chain\]]
  set wire [expr {$wire + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] clock $clock flops $flops"
  puts $report [format "chain %d on %s: %d registers of this level, %d partitions, %.1f um" $chain $clock $flops \
    [llength [lsearch -all -index 0 $elements partition]] [microns $wire]]
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      puts $channel "flop [$inst getName]"
    } else {
      puts $channel "lockup [dict get $lockup_names $chain $inst]"
      puts $channel "partition [$inst getName] [[$inst getMaster] getName] $chain"
    }
  }
}
close $channel
close $report

# scan enable tree, walked through its buffers and inverters
proc report_scan_enable {name} {
  set channel [open [report_file $name] a]
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set repeaters 0
  set widest 0
  set sinks 0
  for {set level 0} {[llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set loads [expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL")}]
      set widest [expr {max($widest, $loads)}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          incr repeaters
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
    }
    set nets $next
  }
  puts $channel "scan_en tree: $repeaters buffers and inverters, $level levels, $sinks sinks, largest fanout $widest"
  close $channel
}
