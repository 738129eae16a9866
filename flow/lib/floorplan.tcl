proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

# logic, registers and tie cells; taps, fill and macros are left out
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# the edge that holds a placed macro's signal pins: west, east, south or north
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# macro box grown by its halos and clipped to the core, as {xmin ymin xmax ymax} in dbu
proc halo_box {inst} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set pin_halo [dbu [dict get $::macro_halos [[$inst getMaster] getName] pin]]
  set other_halo [dbu [dict get $::macro_halos [[$inst getMaster] getName] other]]
  foreach side {west east south north} {
    set grow($side) $other_halo
  }
  set grow([pin_side $inst]) $pin_halo
  list \
    [expr {max([$core xMin], [$box xMin] - $grow(west))}] \
    [expr {max([$core yMin], [$box yMin] - $grow(south))}] \
    [expr {min([$core xMax], [$box xMax] + $grow(east))}] \
    [expr {min([$core yMax], [$box yMax] + $grow(north))}]
}

# area in um2 covered by a list of boxes, counting overlaps once
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} {
        incr covered [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr covered [expr {$high - $reach}]
        set reach $high
      }
    }
    set area [expr {$area + [microns [expr {$right - $left}]] * [microns $covered]}]
  }
  return $area
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc reserved_area {} {
  union_area [lmap inst [macro_instances] { halo_box $inst }]
}

# partition utilization: standard cells over the core less macros and their halos
proc partition_utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  expr {[standard_cell_area] / ($core_area - [reserved_area])}
}

# A row piece under the tap span beside a macro gets no tap (R11), so a strip narrower than that between
# a macro's halo and the core edge or the next macro to the east or west is closed to placement, from
# the macro's edge to the obstacle. Strips above and below a macro hold rows that run on past it.
proc block_narrow_strips {least_width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set least [dbu $least_width]
  set macros [macro_instances]
  set strips {}
  foreach inst $macros {
    lassign [halo_box $inst] x0 y0 x1 y1
    set box [$inst getBBox]
    set east [list [$core xMax] [$core xMax]]
    set west [list [$core xMin] [$core xMin]]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      lassign [halo_box $other] u0 v0 u1 v1
      if {$v0 >= $y1 || $v1 <= $y0} {
        continue
      }
      if {$u0 >= $x1 && $u0 < [lindex $east 0]} {
        set east [list $u0 [[$other getBBox] xMin]]
      }
      if {$u1 <= $x0 && $u1 > [lindex $west 0]} {
        set west [list $u1 [[$other getBBox] xMax]]
      }
    }
    foreach side {east west} gap [list [expr {[lindex $east 0] - $x1}] [expr {$x0 - [lindex $west 0]}]] \
        strip [list [list [$box xMax] $y0 [lindex $east 1] $y1] [list [lindex $west 1] $y0 [$box xMin] $y1]] {
      if {$gap <= 0 || $gap >= $least || [dict exists $strips $strip]} {
        continue
      }
      odb::dbBlockage_create $block {*}$strip
      dict set strips $strip [list [$inst getName] $side [microns $gap]]
    }
  }
  return [dict values $strips]
}

# Closes a box to placement, with its rows cut back to the box's edges so that no tap is left inside.
proc close_area {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$x0 > $left} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL [expr {($x0 - $left) / $step}] $step
    }
    if {$x1 < $right} {
      set start [expr {$left + int(ceil(double($x1 - $left) / $step)) * $step}]
      if {$start < $right} {
        odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($right - $start) / $step}] $step
      }
    }
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

proc report_floorplan {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set channel [open [report_file $name] w]
  puts $channel [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $channel [format "standard cell area %.1f um2" [standard_cell_area]]
  puts $channel [format "macros and halos %.1f um2" [reserved_area]]
  puts $channel [format "utilization less macros and halos %.1f %%" [expr {100 * [partition_utilization]}]]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $channel [format "%s %s at %.3f %.3f %s, pins %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [pin_side $inst]]
  }
  close $channel
}

# The legalizer keeps every cell outside a group out of its fence, so buffers for the fenced registers
# would stand outside, far from their loads. Once global placement has set the fenced cells in place,
# the fences go.
proc release_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
