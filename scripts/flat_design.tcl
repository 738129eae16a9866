# The routed top with every partition's routed netlist linked in and each partition's parasitics read
# at its own instances, at SS and FF. FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITION (master, netlist
# and SPEF) and PLATFORM_DIR come from make. These scripts run in OpenSTA, because the layout tool's
# timer finds no partition instance for read_spef -path where the name holds generate brackets.

proc flat_require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if {[string match */* $path] && ![file exists $path]} {
      error "$name names $path, which does not exist"
    }
  }
  return $::env($name)
}

set platform [flat_require PLATFORM_DIR]
set top_netlist [flat_require FLAT_TOP_NETLIST]
set top_spef [flat_require FLAT_TOP_SPEF]
lassign [flat_require FLAT_PARTITION] partition_master partition_netlist partition_spef
set flat_macros {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}
set flat_corners {ss ff}

define_corners {*}$flat_corners
foreach corner $flat_corners {
  set tag [dict get {ss SS ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] family stamp
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${stamp}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $flat_macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_verilog $partition_netlist
read_verilog $top_netlist
link_design ccu_top

# parasitics of the top, then of each copy of the partition at its own path
read_spef $top_spef
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition_master} {
    lappend partitions [get_full_name $cell]
  }
}
if {![llength $partitions]} {
  error "no instance of $partition_master in the top"
}
foreach path $partitions {
  read_spef -path $path $partition_spef
}
puts "flat design: [llength $partitions] copies of $partition_master, [llength [get_cells -hierarchical *]] instances"

# A reading of the project's own mode SDC adds the part that holds only flat, the partitions' bank
# derates. The top's hand-off SDC carries it already, so a reading of that one leaves FLAT_ONLY_SDC
# unset and the flat timing check sees whether it does.
if {[info exists ::env(FLAT_ONLY_SDC)]} {
  read_sdc [flat_require FLAT_ONLY_SDC]
}
