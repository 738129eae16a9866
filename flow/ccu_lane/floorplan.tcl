source flow/ccu_lane/setup.tcl

set site asap7sc7p5t
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# the halos of two stacked banks meet, so no row is left between them
set bank_gap [expr {ceil(2 * [dict get $macro_halos fakeram7_256x32 other] / 0.048) * 0.048}]

# Two banks stand in a column on each side, their backs flush with the core edge and their pins
# facing the lane logic between them. The columns hang from the north edge, so the full-width rows
# along the south edge take the port registers.
proc place_banks {} {
  global bank_width bank_height bank_gap
  set core [[ord::get_db_block] getCoreArea]
  set banks [instances_of fakeram7_256x32]
  if {[llength $banks] != 4} {
    error "ccu_lane needs 4 fakeram7_256x32 banks, found [llength $banks]"
  }

  set top [expr {[microns [$core yMax]] - $bank_height}]
  set rows [list $top [expr {$top - $bank_gap - $bank_height}]]
  set west [microns [$core xMin]]
  set east [expr {[microns [$core xMax]] - $bank_width}]

  foreach bank $banks {
    $bank setPlacementStatus UNPLACED
  }
  foreach bank $banks x [list $west $west $east $east] y [concat $rows $rows] orient {MY MY R0 R0} {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
  }
}

# first estimate
initialize_floorplan -die_area {0 0 80 120} -core_area {0 0 80 120} -site $site
place_banks

# scan flops and tie cells
source flow/lib/scan_swap.tcl
insert_tiecells TIELOx1_ASAP7_75t_L/L
insert_tiecells TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# The outline keeps the estimate's 2:3 shape and is sized for 52% of the core less the banks and
# their halos. It is never smaller than the bank columns with full rows beside and below them. The
# height steps by 2.16 um, so that rows, M4 tracks and the banks' pins line up, and the width then
# absorbs the rounding in 0.432 um steps of sites and tracks.
set target_utilization 0.52
set cell_area [standard_cell_area]
set core_area [expr {$cell_area / $target_utilization + [reserved_area]}]
set column_height [expr {2 * $bank_height + $bank_gap + [dict get $macro_halos fakeram7_256x32 other]}]
set column_width [expr {$bank_width + [dict get $macro_halos fakeram7_256x32 pin]}]
set least_height [expr {ceil(($column_height + $least_row_width) / 2.16) * 2.16}]
set least_width [expr {ceil((2 * $column_width + $least_row_width) / 0.432) * 0.432}]
set height [expr {max(round(sqrt($core_area * 1.5) / 2.16) * 2.16, $least_height)}]
set width [expr {max(round($core_area / $height / 0.432) * 0.432, $least_width)}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
place_banks

# taps and keep-outs
# Pins face east or west, so the x halo is the pin-side halo and the y halo the other one.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 \
  -halo_width_x [dict get $macro_halos fakeram7_256x32 pin] \
  -halo_width_y [dict get $macro_halos fakeram7_256x32 other] \
  -row_min_width $least_row_width
set strips [block_narrow_strips $least_row_width]
puts "narrow strips blocked: [llength $strips] $strips"

# ports on the south edge, clock in the middle
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names clk_core -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getName] ne "clk_core"} {
    lappend ports [$term getName]
  }
}
set_io_pin_constraint -pin_names $ports -region bottom:*

# Each strap pair drops a via stack onto the rail along the south edge, whose M3 would short a pin
# below it, so no pin is placed within 0.4 um of a pair.
set excluded {}
set pair_width [expr {2 * $strap_width + 0.072}]
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend excluded -exclude bottom:[expr {max(0.0, $x - 0.4)}]-[expr {min($width, $x + $pair_width + 0.3)}]
}
place_pins -hor_layers M4 -ver_layers M3 {*}$excluded

check_macros
report_floorplan 1_floorplan
save_stage 1_floorplan
