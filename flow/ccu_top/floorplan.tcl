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
# read goes to the north band, so each FIFO's storage and read multiplexer lie beside its reader.
# A clk_fab register that both clocks read stays north too. Other cells that both clocks read stay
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

# Outline. The four partitions stand in a row 10 um apart, flush with the west and east edges unless
# the 2:1 shape asks for more width. Each band is filled to half at most, and the south band is never
# lower than the histogram table and its halos. Steps of 0.108 um keep the partitions' M3 pins on the
# top's tracks and their edges on sites.
set band_density 0.5
set channel [expr {ceil(10.0 / 0.108) * 0.108}]
set row_width [expr {4 * $lane_width + 3 * $channel}]
set north [expr {max(14.0, $fabric_area / $band_density / $row_width + 2.0)}]
set south_macros [expr {4 * ($stage_width + 7.0) * ($stage_height + 2.0) + ($table_width + 7.0) * ($table_height + 2.0)}]
set south [expr {max($table_height + 4.0, ($south_area / $band_density + $south_macros) / $row_width + 2.0)}]
set height [expr {ceil(max($lane_height + $north + $south, $row_width / 2) / 2.16) * 2.16}]
set width [expr {2 * $height}]
set margin [expr {floor(($width - $row_width) / 2 / 0.108) * 0.108}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# partitions in a row along the north part, pins facing the south band
set lane_y [expr {floor(($height - $north - $lane_height) / 2.16) * 2.16}]
foreach lane $lanes index {0 1 2 3} {
  set x [expr {$margin + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}

# The staging buffers stand on the south edge among the edge stream pins in the west part, in two
# pairs whose pins face each other across a full tapped strip that takes their write and read
# registers and the hold buffers of their inputs. Rows are cut 5 um from both sides of each buffer,
# and the two pairs stand back to back.
set stage_clearance [expr {ceil(($least_row_width + 10.0) / 0.108) * 0.108}]
set stage_back [expr {ceil(2 * [dict get $macro_halos fakeregfile_64x64 other] / 0.108) * 0.108}]
set x $stage_clearance
foreach stage $stages orient {MY R0 MY R0} {
  place_macro -macro_name [$stage getName] -location [list $x 0] -orientation $orient -exact
  $stage setPlacementStatus FIRM
  set x [expr {$x + $stage_width + ($orient eq "MY" ? $stage_clearance : $stage_back)}]
}

# The crossbar is left to the placer under the partitions, whose ports it serves. Fenced to a column
# one partition wide, and then two, its routes overflowed at the column's edge by up to 197%. The
# histogram table stands on the south edge under the east partition, its pins facing
# the crossbar and the histogram logic across a strip that takes their routes.
set middle [expr {$width / 2}]
set table_x [expr {ceil(($middle + $lane_width + $channel / 2 + 20.0) / 0.108) * 0.108}]
place_macro -macro_name [[lindex $table 0] getName] -location [list $table_x 0] -orientation R0 -exact
[lindex $table 0] setPlacementStatus FIRM

# The top's logic stays in its two bands, so the rows beside the outer partitions are closed when the
# 2:1 outline leaves any.
set band_bottom [expr {$lane_y + $lane_height + 2.0}]
if {$margin > 0} {
  close_area 0 [dbu $lane_y] [dbu $margin] [dbu $band_bottom]
  close_area [dbu [expr {$width - $margin}]] [dbu $lane_y] [dbu $width] [dbu $band_bottom]
}

# north band for the clk_fab logic, over the middle channel, with the rest of the band closed
set band_half [expr {ceil(max($lane_width, $fabric_area / $band_density / ($height - $band_bottom) / 2) / 0.108) * 0.108}]
set band_west [expr {$middle - $band_half}]
set band_east [expr {$middle + $band_half}]
set region [odb::dbRegion_create $block fabric_band]
odb::dbBox_create $region [dbu $band_west] [dbu $band_bottom] [dbu $band_east] [dbu $height]
set group [odb::dbGroup_create $region fabric_band]
foreach inst $fabric_cells {
  $group addInst $inst
}
close_area 0 [dbu $band_bottom] [dbu $band_west] [dbu $height]
close_area [dbu $band_east] [dbu $band_bottom] [dbu $width] [dbu $height]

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

# Ports. Streams on the south edge, edge west and label east of the clocks in the middle, fabric in
# the middle of the north edge over the channel that leads to the south band, scan on the west edge
# beside the south band. No pin lies under a macro.
set excluded {}
foreach macro [concat $stages $table] {
  set box [$macro getBBox]
  lappend excluded -exclude bottom:[microns [$box xMin]]-[microns [$box xMax]]
}
set edge_ports {}
set label_ports {}
set fabric_ports {}
set scan_ports {}
foreach term [$block getBTerms] {
  set name [$term getName]
  switch -glob -- $name {
    edge_* { lappend edge_ports $name }
    label_* { lappend label_ports $name }
    fab_* - clk_fab - rst_fab_n { lappend fabric_ports $name }
    scan_* { lappend scan_ports $name }
  }
}
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
set_io_pin_constraint -pin_names $edge_ports -region bottom:0-[expr {$middle - 4.0}]
set_io_pin_constraint -pin_names $label_ports -region bottom:[expr {$middle + 4.0}]-$width
set_io_pin_constraint -pin_names $fabric_ports -region top:$band_west-$band_east
set_io_pin_constraint -pin_names $scan_ports -region left:0-[expr {$lane_y - 2.0}]
# Each M5 strap pair drops a via stack onto the rail along the south and north edges, whose M3
# would short a pin below it, so no pin is placed within 0.4 um of a pair.
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  foreach side {bottom top} {
    lappend excluded -exclude $side:[expr {max(0.0, $x - 0.4)}]-[expr {min($width, $x + 0.6)}]
  }
}
place_pins -hor_layers M4 -ver_layers M3 {*}$excluded

check_macros
report_floorplan 1_floorplan
save_stage 1_floorplan
