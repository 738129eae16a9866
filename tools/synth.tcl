set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first, since the first file sets the time unit, then macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# yield-approved cells only
set handle [open $::env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in after the floorplan
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*

# registers in the one Vt that the level names, LVT where none is named, and latches in LVT only
set register_vt L
if {[info exists ::env(SYNTH_REGISTER_VT)] && $::env(SYNTH_REGISTER_VT) ne ""} {
  set register_vt $::env(SYNTH_REGISTER_VT)
}
foreach vt {L R SL} {
  if {$vt ne $register_vt} {
    lappend dont_use DFF*_ASAP7_75t_$vt
  }
}
lappend dont_use DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
set_dont_use $dont_use

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Enables of registers that the RTL leaves ungated become clock gates at the levels that name a gate
# cell. Each gate's test input is tied low here and joined to scan_en when the scan flops go in.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -not_behind_gates
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_wns -digits 1 > $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
report_checks -path_count 20 -digits 1 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_netlist $out/$top.v
