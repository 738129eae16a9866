source flow/ccu_top/setup.tcl

set site asap7sc7p5t
set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster ccu_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set table_master [$db findMaster fakeram_256x64]
set table_height [microns [$table_master getHeight]]
set table_width [microns [$table_master getWidth]]
set stage_master [$db findMaster fakeregfile_64x64]
set stage_width [microns [$stage_master getWidth]]
set stage_height [microns [$stage_master getHeight]]

set lanes [instances_of ccu_lane]
set stages [instances_of fakeregfile_64x64]
set table [instances_of fakeram_256x64]
if {[llength $lanes] != 4 || [llength $stages] != 4 || [llength $table] != 1} {
  error "ccu_top needs 4 ccu_lane, 4 fakeregfile_64x64 and 1 fakeram_256x64"
}

# scan flops and tie cells
source flow/lib/scan_swap.tcl
insert_tiecells TIELOx1_ASAP7_75t_L/L
insert_tiecells TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# A cell sits with the logic that reads it. Whatever only clk_fab registers and the fabric outputs
# read goes to the fabric region, so each FIFO's storage and read multiplexer lie beside its reader.
# A clk_fab register that both clocks read goes there too. Other cells that both clocks read stay
# free and fall to the south band.
read_constraints $::env(SDC)
set fabric_ports [get_ports {fab_out_* fab_in_ready}]
set core_ports {}
foreach port [all_outputs] {
  if {[lsearch -exact $fabric_ports $port] < 0} {
    lappend core_ports $port
  }
}
proc readers_of {clock ports} {
  set nets [get_nets -of_objects [concat [all_registers -clock $clock -data_pins] $ports]]
  get_fanin -to [get_pins -of_objects $nets -filter "direction == output"] -only_cells -flat
}
set fabric_readers [readers_of clk_fab $fabric_ports]
set core_readers [readers_of clk_core $core_ports]
set fabric_names {}
foreach inst $fabric_readers {
  dict set fabric_names [get_full_name $inst] 1
}
set fabric_registers {}
foreach inst [all_registers -clock clk_fab -cells] {
  dict set fabric_registers [get_full_name $inst] 1
}
foreach inst $core_readers {
  if {![dict exists $fabric_registers [get_full_name $inst]]} {
    dict unset fabric_names [get_full_name $inst]
  }
}
dict unset fabric_names ""

# clock gates go with their registers
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set loads [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -only_cells -flat -endpoints_only]
  set beside_fabric 1
  foreach load $loads {
    if {$load ne $inst && ![dict exists $fabric_names [get_full_name $load]]} {
      set beside_fabric 0
    }
  }
  if {$beside_fabric} {
    dict set fabric_names [get_full_name $inst] 1
  }
}

set fabric_cells {}
set fabric_area 0.0
foreach name [dict keys $fabric_names] {
  set inst [$block findInst $name]
  lappend fabric_cells $inst
  set master [$inst getMaster]
  set fabric_area [expr {$fabric_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set south_area [expr {[standard_cell_area] - $fabric_area}]

# Outline. The four partitions stand in a row 10 um apart against the north edge, their pins facing
# the south band. The band is the lowest that holds a staging buffer with its halo under the
# partitions' halo and, across the die's width, the staging buffers and the top's logic outside the
# fabric port at 40% density. At half density its crossbar routes overflow at global route and hold
# repair leaves misses at FF. Steps of 0.108 um keep the partitions' M3 pins on the top's tracks
# and their edges on sites, and the height is a whole number of 2.16 um rows.
set band_density 0.4
set channel [expr {ceil(10.0 / 0.108) * 0.108}]
set row_width [expr {4 * $lane_width + 3 * $channel}]
set lane_halo [dict get $macro_halos ccu_lane other]
set stage_halo [dict get $macro_halos fakeregfile_64x64 other]
set table_pin_halo [dict get $macro_halos fakeram_256x64 pin]
set south_macros [expr {4 * ($stage_width + 7.0) * ($stage_height + 2.0)}]
set height [expr {ceil(($lane_height + $stage_height + $stage_halo + $lane_halo) / 2.16) * 2.16}]
while {($height - $lane_height - $lane_halo) * 2 * $height < $south_area / $band_density + $south_macros} {
  set height [expr {$height + 2.16}]
}
set width [expr {2 * $height}]
set lane_y [expr {$height - $lane_height}]

# The 2:1 shape leaves a region beside each outer partition. The west one takes the histogram table
# with its pins facing east across a strip of full rows, the east one the fabric logic.
set west [expr {ceil(($table_width + $table_pin_halo + $least_row_width + $lane_halo) / 0.108) * 0.108}]
set east [expr {$width - $row_width - $west}]
if {$east < $least_row_width + $lane_halo} {
  error "the east region of [format %.3f $east] um is too narrow for tapped rows"
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
puts [format "outline %.3f x %.3f um, south band %.3f um, west region %.3f um, east region %.3f um" \
  $width $height $lane_y $west $east]

foreach lane $lanes index {0 1 2 3} {
  set x [expr {$west + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}

# The staging buffers stand on the south edge among the edge stream pins in the west part, in two
# pairs whose pins face each other across a full tapped strip that takes their write and read
# registers and the hold buffers of their inputs. Rows are cut 5 um from both sides of each buffer,
# and the two pairs stand back to back.
set stage_clearance [expr {ceil(($least_row_width + 10.0) / 0.108) * 0.108}]
set stage_back [expr {ceil(2 * $stage_halo / 0.108) * 0.108}]
set x $stage_clearance
foreach stage $stages orient {MY R0 MY R0} {
  place_macro -macro_name [$stage getName] -location [list $x 0] -orientation $orient -exact
  $stage setPlacementStatus FIRM
  set x [expr {$x + $stage_width + ($orient eq "MY" ? $stage_clearance : $stage_back)}]
}

# The histogram table stands in the west region on the partitions' baseline, backed against the die
# edge, above the staging buffers and the sampler and filter that feed it.
place_macro -macro_name [[lindex $table 0] getName] -location [list 0 $lane_y] -orientation MY -exact
[lindex $table 0] setPlacementStatus FIRM

# The rows above the table are closed. Logic placed there would sit 100 um from its neighbours in the
# band, and the clock tree's clusters that reach it would run around the table to the latest sinks.
set table_top [expr {$lane_y + $table_height + [dict get $macro_halos fakeram_256x64 other]}]
close_area 0 [dbu $table_top] [dbu [expr {$west - $lane_halo}]] [dbu $height]

# The fabric logic stands at the foot of the east region, next to the band that its core side talks
# to, and the fabric pins on the north edge reach it over the region's rows. Against the north edge,
# the FIFO words that clk_core writes would be that clock's farthest sinks, 290 um from its port, and
# would raise the tree's skew by half.
set fabric_west [expr {$width - $east + $lane_halo}]
set fabric_height [expr {ceil(max($least_row_width, $fabric_area / $band_density / ($width - $fabric_west)) / 2.16) * 2.16}]
set fabric_south $lane_y
set region [odb::dbRegion_create $block fabric_band]
odb::dbBox_create $region [dbu $fabric_west] [dbu $fabric_south] [dbu $width] [dbu [expr {$fabric_south + $fabric_height}]]
set group [odb::dbGroup_create $region fabric_band]
foreach inst $fabric_cells {
  $group addInst $inst
}
puts [format "fabric region %.3f x %.3f um for %.1f um2 of cells" [expr {$width - $fabric_west}] $fabric_height $fabric_area]

# taps and keep-outs
# SRAM pins face east or west, so the x halo is the pin-side halo and the y halo the other one.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 \
  -halo_width_x [dict get $macro_halos fakeregfile_64x64 pin] \
  -halo_width_y [dict get $macro_halos fakeregfile_64x64 other] \
  -row_min_width $least_row_width
set strips [block_narrow_strips $least_row_width]
puts "narrow strips blocked: [llength $strips] $strips"

# Ports keep the places of release 1.4, so that the chip's wiring to each instance holds across
# releases: streams on the south edge, edge west and label east of the clocks in the middle, fabric
# on the north edge over the east region, scan on the west edge beside the south band, no pin under a
# macro or within 0.4 um of a strap pair's via stack. flow/ccu_top/pins.txt holds them, written by
# scripts/pin_table.py from that release's abstract.
set pin_table [open flow/ccu_top/pins.txt]
set tech [ord::get_db_tech]
set placed 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "flow/ccu_top/pins.txt names $name, which the netlist lacks"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  $pin setPlacementStatus PLACED
  incr placed
}
close $pin_table
set signal_terms 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_terms
  }
}
if {$placed != $signal_terms} {
  error "flow/ccu_top/pins.txt places $placed pins of $signal_terms"
}
puts "pins placed from flow/ccu_top/pins.txt: $placed"

check_macros
report_floorplan 1_floorplan
save_stage 1_floorplan
