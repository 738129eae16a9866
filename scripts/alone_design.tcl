# the level's netlist at SS and FF, with kit cells, SRAMs, and hardened blocks by their views or by
# their own netlists, which ALONE_NETLIST then lists too
proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set platform [require PLATFORM_DIR]
set netlist [require ALONE_NETLIST]
set top [require ALONE_TOP]
set macros [expr {[info exists ::env(ALONE_MACROS)] ? $::env(ALONE_MACROS) : ""}]
set views [expr {[info exists ::env(ALONE_VIEWS)] ? $::env(ALONE_VIEWS) : ""}]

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
foreach file $netlist {
  read_verilog $file
}
link_design $top

