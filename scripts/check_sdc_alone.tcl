# A hand-off SDC is read by a timer that holds the level's netlist and Liberty and nothing else. It
# fails on a source, a proc, an absolute path or an environment variable in the file, and on any
# message while it is read. ALONE_SDC, ALONE_NETLIST, ALONE_TOP, ALONE_MACROS (kit SRAMs by name),
# ALONE_VIEWS (Liberty files of hardened blocks, ss first) and PLATFORM_DIR come from make.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set platform [require PLATFORM_DIR]
set sdc [require ALONE_SDC]
set netlist [require ALONE_NETLIST]
set top [require ALONE_TOP]
set macros [expr {[info exists ::env(ALONE_MACROS)] ? $::env(ALONE_MACROS) : ""}]
set views [expr {[info exists ::env(ALONE_VIEWS)] ? $::env(ALONE_VIEWS) : ""}]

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

# the level at SS and FF, kit cells and SRAMs, hardened blocks by their views
define_corners ss ff
foreach corner {ss ff} {
  set tag [dict get {ss SS ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family stamp
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
foreach {corner view} $views {
  read_liberty -corner $corner $view
}
read_verilog $netlist
link_design $top

if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
  lappend failures "read_sdc stopped: $error"
} else {
  foreach line [split [string trim $messages] "\n"] {
    if {$line ne ""} {
      lappend failures "read_sdc: $line"
    }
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
