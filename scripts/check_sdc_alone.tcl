# A hand-off SDC is read by a timer that holds the level's netlist and Liberty and nothing else. It
# fails on a source, a proc, an absolute path or an environment variable in the file, and on any
# message while it is read. ALONE_SDC, ALONE_NETLIST, ALONE_TOP, ALONE_MACROS (kit SRAMs by name),
# ALONE_VIEWS (Liberty files of hardened blocks, ss first) and PLATFORM_DIR come from make. The top's
# file holds lines for the partitions' SRAMs, so it is read flat, with the partition's netlist in
# ALONE_NETLIST and no views.

source [file join [file dirname [info script]] alone_design.tcl]
set sdc [require ALONE_SDC]

# the file's text
set channel [open $sdc]
set text [read $channel]
close $channel
set failures {}
foreach {pattern what} {
  {(?n)^\s*source\M} "a source command"
  {(?n)^\s*proc\M} "a proc"
  {(?n)(^|[\s\{\"\[])/[A-Za-z]} "an absolute path"
  {env\(|\[info script\]} "an environment variable or script path"
} {
  if {[regexp -- $pattern $text line]} {
    lappend failures "$what: [string trim $line]"
  }
}
if {![regexp {(?n)^create_clock } $text]} {
  lappend failures "no create_clock"
}

if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
  lappend failures "read_sdc stopped: $error"
} else {
  foreach line [split [string trim $messages] "\n"] {
    if {$line ne ""} {
      lappend failures "read_sdc: $line"
    }
  }
}
# every data port must be timed by the file alone, but for those that ALONE_CONSTANT names (held by the
# mode's case analysis) and scan_en itself
if {![llength $failures]} {
  set constant [expr {[info exists ::env(ALONE_CONSTANT)] ? $::env(ALONE_CONSTANT) : ""}]
  set untimed {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    set held [expr {$name eq "scan_en"}]
    foreach pattern $constant {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {$held} {
      continue
    }
    if {[get_property $port slack_max] eq "INF"} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    lappend failures "[llength $untimed] ports untimed: $untimed"
  }
}
puts "[file tail $sdc]: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SDC ALONE FAIL"
  exit 1
}
puts "SDC ALONE PASS"
