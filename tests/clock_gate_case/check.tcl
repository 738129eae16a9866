source [file join [file dirname [info script]] .. .. scripts alone_design.tcl]
set sdc [require CASE_SDC]
read_sdc $sdc

proc expect {what condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $what"
  } else {
    puts "FAIL $what"
    lappend ::failures $what
  }
}

set failures {}
set clock_pin [get_pins flop/CLK]
set gated [get_pins gate/GCLK]
set output [get_ports q]

# scan_en at 1
# The timer drops the gate's unconditional CLK to GCLK arc once the arc conditioned on
# ENA+(!ENA*SE) is known active, and that arc carries only the falling edge. The register then has
# a clock but no rising edge, although the cell's statetable passes both edges with SE at 1.
set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
expect "flop/CLK has clock clk ($clocks)" {$clocks eq "clk"}
set rise [get_property $gated arrival_max_rise]
set fall [get_property $gated arrival_max_fall]
expect "gate/GCLK has no rising arrival ($rise)" {$rise eq "-INF"}
expect "gate/GCLK has a falling arrival ($fall)" {$fall ne "-INF"}
expect "q is untimed (slack [get_property $output slack_max])" {[get_property $output slack_max] eq "INF"}

set arcs {}
foreach edge [get_timing_edges -from [get_pins gate/CLK] -to $gated] {
  set condition [$edge cond]
  set disabled [$edge is_disabled_constant]
  set pins [lmap pin [$edge disabled_constant_pins] {get_full_name $pin}]
  puts "edge CLK->GCLK when {$condition}: disabled $disabled by {$pins}"
  dict set arcs $condition [list $disabled $pins]
}
expect "unconditional arc disabled by gate/SE" {[dict exists $arcs ""] && [dict get $arcs ""] eq {1 gate/SE}}
expect "arc when ENA+(!ENA*SE) enabled" {[dict exists $arcs "ENA+(!ENA*SE)"] && [lindex [dict get $arcs "ENA+(!ENA*SE)"] 0] == 0}

# scan_en free
unset_case_analysis [get_ports scan_en]
set rise [get_property $gated arrival_max_rise]
expect "without the case value gate/GCLK has a rising arrival ($rise)" {$rise ne "-INF"}
expect "without the case value q is timed (slack [get_property $output slack_max])" \
  {[get_property $output slack_max] ne "INF"}

if {[llength $failures]} {
  puts "CLOCK GATE CASE FAIL"
  exit 1
}
puts "CLOCK GATE CASE PASS"
