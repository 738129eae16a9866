# hold slack of every endpoint under 80 ps, on the placement estimate, the global-route estimate and
# the extracted parasitics of one routed database, each in files of its own for every scene
source flow/$::env(SPREAD_LEVEL)/setup.tcl
set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
set_wire_values
set out $::env(SPREAD_OUT)
file mkdir $out

proc write_hold_ends {tag} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay min -scene $name -group_path_count 400000 -endpoint_path_count 1 \
      -format end -slack_max 80 > $::out/${tag}_$name.txt
  }
}

estimate_parasitics -placement
write_hold_ends placement
estimate_parasitics -global_routing
write_hold_ends global_route
read_spef $::env(SPREAD_SPEF)
write_hold_ends extracted
