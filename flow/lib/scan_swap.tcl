set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer stages keep their plain flops, each pattern with its reason in the level's list
set scan_exempt {}
foreach line [split [read_file $scan_exempt_list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend scan_exempt [lindex $line 0]
  }
}

proc exempt_from_scan {name} {
  foreach pattern $::scan_exempt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and Vt. The chains are stitched after global placement,
# and until then every SI is left open, because a shared tie would be split into thousands of tie cells
# that the stitch removes again.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[exempt_from_scan $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced, [llength $kept] exempt"

# Clock gates that synthesis adds come with their test input tied low. Each is joined to scan_en, so
# that shift clocks every register behind it, as the RTL's own gates do.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
}
puts "scan swap: $joined clock gates joined to scan_en"
