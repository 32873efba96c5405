source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [from_dbu [$core xMin]]
set core_y0 [from_dbu [$core yMin]]
set core_x1 [from_dbu [$core xMax]]
set core_y1 [from_dbu [$core yMax]]

# The placer moves each macro by a few nm so that its pins lie on the routing tracks, without which the
# router finds no access to them. A macro whose halo that move pushes onto the keep-out is stepped away from
# it until it clears.
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [keepout_box [ord::get_db_block]] keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set halo $::plan::halo
  for {set step 0} {$step < 40} {incr step} {
    set box [$inst getBBox]
    set x0 [expr {[from_dbu [$box xMin]] - $halo}]
    set y0 [expr {[from_dbu [$box yMin]] - $halo}]
    set x1 [expr {[from_dbu [$box xMax]] + $halo}]
    set y1 [expr {[from_dbu [$box yMax]] + $halo}]
    if {$x1 <= $keepout_x0 || $x0 >= $keepout_x1 || $y1 <= $keepout_y0 || $y0 >= $keepout_y1} {
      break
    }
    set y [expr {($y0 + $y1) < ($keepout_y0 + $keepout_y1) ? $y - 0.006 : $y + 0.006}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

proc instance_size {inst} {
  set master [$inst getMaster]
  return [list [from_dbu [$master getWidth]] [from_dbu [$master getHeight]]]
}

# KEEP-OUT
# The process and thermal monitor goes in first. No cell may stand there and no wire below M6 may cross it,
# so its rows are cut, and it gets a placement blockage and routing obstructions on M1 to M5.
lassign [keepout_box $block] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set blockage [odb::dbBlockage_create $block [to_dbu $keepout_x0] [to_dbu $keepout_y0] \
  [to_dbu $keepout_x1] [to_dbu $keepout_y1]]
foreach layer_name $::plan::keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]
}

# A row whose rail only touches the keep-out is cut too, since the grid would lose that rail over it and
# leave the row's taps unconnected.
set rail_margin [to_dbu 0.02]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_margin <= [to_dbu $keepout_y0] || [$box yMin] - $rail_margin >= [to_dbu $keepout_y1]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set left_sites [expr {([to_dbu $keepout_x0] - $row_x) / $site_width}]
  set right_x [expr {$row_x + int(ceil(double([to_dbu $keepout_x1] - $row_x) / $site_width)) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
  incr cut
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f, %d rows cut" \
  $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 $cut]

# The monitor's corridor, where the plan designs it in.
if {[info exists ::env(TOP_CORRIDOR_TRACKS)] && $::env(TOP_CORRIDOR_TRACKS) > 0} {
  source [file join [file dirname [info script]] corridor_plan.tcl]
  corridor_design $block $::env(TOP_CORRIDOR_TRACKS) $::env(TOP_CORRIDOR_FILE)
}

# PARTITIONS
# Slices 0 to 3 from north to south in a column on the west edge, centred in height.
set partitions [instances_by_number $block lodm_slice {u_slice(\d+)$}]
set count [expr {[llength $partitions] / 2}]
lassign [instance_size [lindex $partitions 1]] slice_width slice_height
set column_height [expr {$count * $slice_height + ($count - 1) * $::plan::partition_channel}]
set column_top [snap_row [expr {$core_y1 - ($core_y1 - $core_y0 - $column_height) / 2}]]
set partition_x [snap_site [expr {$core_x0 + $::plan::west_strip}]]
set slice_centre {}
# Track alignment may widen a channel by a few nm, so a partition that ends too far below the one above is
# moved up a step at a time until its channel is back within the plan.
set above_y ""
foreach {number inst} $partitions {
  set y [expr {$column_top - ($number + 1) * $slice_height - $number * $::plan::partition_channel}]
  place_fixed $inst $partition_x $y R0
  for {set step 0} {$above_y ne "" && $step < 40} {incr step} {
    set placed_y [from_dbu [lindex [$inst getLocation] 1]]
    if {$above_y - ($placed_y + $slice_height) <= $::plan::partition_channel + 1e-6} {
      break
    }
    set y [expr {$y + 0.006}]
    $inst setPlacementStatus PLACED
    place_fixed $inst $partition_x $y R0
  }
  set y [from_dbu [lindex [$inst getLocation] 1]]
  set above_y $y
  lappend slice_centre [expr {$y + $slice_height / 2}]
}
set partition_east [expr {$partition_x + $slice_width}]

# BANKS
# Two macros side by side make a bank. Even-round banks stand beside their slice, mirrored so that their
# pins face east. The pin side gets a wide halo for the hold buffers of the macro inputs.
set macros [instances_by_number $block fakeregfile_128x64 {u_bank(\d+)_(lo|hi)}]
lassign [instance_size [lindex $macros 1]] bank_width bank_height
set bank_pitch [expr {$bank_width + $::plan::pin_halo + $::plan::halo}]

proc bank_macros {macros bank} {
  set found {}
  foreach {number inst} $macros {
    if {$number == $bank} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set even_x [snap_site [expr {$partition_east + $::plan::partition_gap + $::plan::halo}]]
foreach slice {0 1 2 3} {
  set y [snap_row [expr {[lindex $slice_centre $slice] - $bank_height / 2}]]
  set x $even_x
  foreach inst [bank_macros $macros [expr {2 * $slice}]] {
    place_fixed $inst $x $y MY
    set x [snap_site [expr {$x + $bank_pitch}]]
  }
}
set even_east [expr {$even_x + 2 * $bank_pitch - $::plan::halo}]

# CHANNELS
# The channels between the partitions and the strip between them and the even banks carry the partitions'
# pins out. Soft blockages keep global placement from filling them with logic, which overflowed the routes
# there, while buffers may still be placed in them.
set channel_boxes {}
set partition_boxes [lmap {number inst} $partitions {$inst getBBox}]
for {set i 1} {$i < [llength $partition_boxes]} {incr i} {
  set upper [lindex $partition_boxes [expr {$i - 1}]]
  set lower [lindex $partition_boxes $i]
  lappend channel_boxes [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}
set column_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set column_top_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
lappend channel_boxes [list [[lindex $partition_boxes 0] xMax] $column_bottom [to_dbu [expr {$even_x - $::plan::halo}]] \
  $column_top_edge]

# The strips between the column and the north and south edges of the core too, or the logic that the
# channels no longer take crowds into them.
set column_x0 [[lindex $partition_boxes 0] xMin]
set column_x1 [to_dbu [expr {$even_x - $::plan::halo}]]
lappend channel_boxes [list $column_x0 $column_top_edge $column_x1 [$core yMax]]
lappend channel_boxes [list $column_x0 [$core yMin] $column_x1 $column_bottom]

# And the west strip, which is left to the slice inputs' port buffers.
lappend channel_boxes [list [$core xMin] [$core yMin] $column_x0 [$core yMax]]
foreach box $channel_boxes {
  set channel_blockage [odb::dbBlockage_create $block {*}$box]
  $channel_blockage setSoft
}
puts "floorplan: [llength $channel_boxes] channel blockages"

# Odd-round banks take a second column east of the keep-out, pins facing west, where the width holds both
# macros, the halo between them and the east port strip. The halo of the western macro may lie beside the
# keep-out, because the banks are moved off the keep-out's rows.
# A variant's plan may set the arrangement instead of the width test.
set odd_x [snap_site $keepout_x1]
set odd_east [expr {$odd_x + 2 * $bank_width + $::plan::pin_halo + $::plan::halo}]
set odd_column [expr {$odd_east + $::plan::port_strip <= $core_x1}]
set odd_rows 0
if {[info exists ::env(TOP_ODD_BANKS)]} {
  switch $::env(TOP_ODD_BANKS) {
    east { set odd_column 1 }
    north_south { set odd_column 0 }
    north_south_rows {
      set odd_column 0
      set odd_rows 1
    }
    default { error "floorplan: TOP_ODD_BANKS is $::env(TOP_ODD_BANKS), not east, north_south or north_south_rows" }
  }
  puts "floorplan: odd banks $::env(TOP_ODD_BANKS) of the keep-out by the plan"
}
if {$odd_column} {
  puts [format "floorplan: odd banks east of the keep-out, %.2f um of %.2f um used" \
    [expr {$odd_east + $::plan::port_strip - $keepout_x1}] [expr {$core_x1 - $keepout_x1}]]
  foreach slice {0 1 2 3} {
    set y [expr {[lindex $slice_centre $slice] - $bank_height / 2}]
    set y [snap_row $y]
    if {$y - $::plan::halo < $keepout_y1 && $y + $bank_height + $::plan::halo > $keepout_y0} {
      if {[lindex $slice_centre $slice] > ($keepout_y0 + $keepout_y1) / 2} {
        set y [snap_row_up [expr {$keepout_y1 + $::plan::halo}]]
      } else {
        set y [snap_row_down [expr {$keepout_y0 - $::plan::halo - $bank_height}]]
      }
    }
    set x $odd_x
    foreach inst [bank_macros $macros [expr {2 * $slice + 1}]] {
      place_fixed $inst $x $y R0
      set x [snap_site [expr {$x + $bank_pitch}]]
    }
  }
} elseif {$odd_rows} {
  # Two odd banks north and two south of the keep-out, each pair side by side in one row of macros: the bank
  # of slice 1 (north) or 2 (south) in the keep-out's own columns beside it, the bank of slice 0 or 3 to its
  # west, its last halo a few sites clear of the nearer bank's pin halo. Stacked in the keep-out's columns the
  # four banks made a wall 164 um high between the read logic and the east edge, and global routing overflowed
  # where the output buffers' nets crossed it (compact baseline record); in rows they leave the core's north
  # and south bands free for wires to the east.
  puts [format "floorplan: odd banks in rows north and south of the keep-out (%.2f um east of it)" \
    [expr {$core_x1 - $keepout_x1}]]
  set near_x [snap_site [expr {($keepout_x0 + $keepout_x1) / 2 - $bank_pitch + $::plan::pin_halo / 2}]]
  set far_x [expr {floor(($near_x - 2 * $bank_pitch - 4 * $::plan::site_width) / $::plan::site_width + 1e-6) * \
    $::plan::site_width}]
  set north [snap_row_up [expr {$keepout_y1 + $::plan::halo}]]
  set south [snap_row_down [expr {$keepout_y0 - $::plan::halo - $bank_height}]]
  set places [list [list $far_x $north] [list $near_x $north] [list $near_x $south] [list $far_x $south]]
  foreach slice {0 1 2 3} place $places {
    lassign $place x y
    foreach inst [bank_macros $macros [expr {2 * $slice + 1}]] {
      place_fixed $inst $x $y R0
      set x [snap_site [expr {$x + $bank_pitch}]]
    }
  }
  set odd_west [expr {$far_x - $::plan::pin_halo}]
} else {
  # Two odd banks north and two south of the keep-out, in its own column, slices 0 and 1 to the north. The
  # banks of a stack stand a pitch of whole rows apart, rounded up, so that their halos never overlap; the
  # first bank of each stack starts at the first row clear of the keep-out with its halo.
  puts [format "floorplan: odd banks north and south of the keep-out (%.2f um east of it)" \
    [expr {$core_x1 - $keepout_x1}]]
  set x0 [snap_site [expr {($keepout_x0 + $keepout_x1) / 2 - $bank_pitch + $::plan::pin_halo / 2}]]
  set stack_pitch [snap_row_up [expr {$bank_height + 2 * $::plan::halo}]]
  set north [snap_row_up [expr {$keepout_y1 + $::plan::halo}]]
  set south [snap_row_down [expr {$keepout_y0 - $::plan::halo - $bank_height}]]
  set places [list [expr {$north + $stack_pitch}] $north $south [expr {$south - $stack_pitch}]]
  puts [format "floorplan: odd-bank stacks at %.3f um pitch (%d rows)" $stack_pitch \
    [expr {round($stack_pitch / $::plan::row_height)}]]
  foreach slice {0 1 2 3} y $places {
    set x $x0
    foreach inst [bank_macros $macros [expr {2 * $slice + 1}]] {
      place_fixed $inst $x $y R0
      set x [snap_site [expr {$x + $bank_pitch}]]
    }
  }
}

# CONTEXT MACROS
# One per engine, in the middle of the band between the even banks and the keep-out, in port order from
# north to south like the fabric ports, pins facing west.
set contexts [instances_by_number $block fakeregfile_32x46 {u_engine(\d+)}]
lassign [instance_size [lindex $contexts 1]] context_width context_height
# With the odd banks in rows west of the keep-out's columns, the band ends at their pin halos.
set band_east [expr {$odd_rows ? $odd_west : $keepout_x0}]
set context_x [snap_site [expr {($even_east + $band_east) / 2 - $context_width / 2}]]
set quarter [expr {($core_y1 - $core_y0) / 4}]
foreach {number inst} $contexts {
  set y [snap_row [expr {$core_y1 - ($number + 0.5) * $quarter - $context_height / 2}]]
  place_fixed $inst $context_x $y R0
}

# PIN ACCESS ON M4
# The register files' M4 pins are 24 nm wide at the macro's edge, with the macro's supply rails 24 nm inside
# them. Where a vertical M5 track crosses a pin, the router drops a via onto it, and the via's M4 enclosure
# comes too near the rails (1,924 spacing faults on the even banks once the partitions narrowed by 2.2 um).
# Each register file moves by a few nm so that its pins stand halfway between two M5 tracks, and the router
# leaves them on M4 outside the macro.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set between [expr {$track_origin + $track_step / 2}]

# The banks of a column stand halo to halo, so of the moves that put the pins between tracks the nearest is
# taken that keeps every halo clear of the other macros' halos, the partitions and the keep-out.
proc ::clear_of_others {inst} {
  set box [halo_box $inst]
  lassign [keepout_box [ord::get_db_block]] kx0 ky0 kx1 ky1
  set others [list [list $kx0 $ky0 $kx1 $ky1]]
  foreach other [[ord::get_db_block] getInsts] {
    set master [[$other getMaster] getName]
    if {$other eq $inst || ![regexp {^(fakeregfile_|lodm_slice$)} $master]} {
      continue
    }
    if {$master eq "lodm_slice"} {
      set bbox [$other getBBox]
      lappend others [list [from_dbu [$bbox xMin]] [from_dbu [$bbox yMin]] [from_dbu [$bbox xMax]] [from_dbu [$bbox yMax]]]
    } else {
      lappend others [halo_box $other]
    }
  }
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
      return 0
    }
  }
  return 1
}

set aligned 0
foreach inst [$block getInsts] {
  if {![regexp {^fakeregfile_} [[$inst getMaster] getName]]} {
    continue
  }
  set pin_box [[$inst findITerm wdata_in\[0\]] getBBox]
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set below [expr {$between + int(floor(double($centre - $between) / $track_step)) * $track_step - $centre}]
  set moves [lsort -integer -command {apply {{a b} {expr {abs($a) - abs($b)}}}} \
    [list $below [expr {$below + $track_step}] [expr {$below - $track_step}] [expr {$below + 2 * $track_step}]]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  set placed 0
  foreach shift $moves {
    $inst setLocation [expr {$x + $shift}] $y
    if {[clear_of_others $inst]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "macros: no move of [$inst getName] puts its pins between M5 tracks with its halo clear"
  }
  $inst setPlacementStatus FIRM
  if {$shift != 0} {
    incr aligned
  }
}
puts "macros: $aligned register files moved between the M5 tracks"

# HALOS
# The pin side of every register file is kept free of logic in global placement, so the hold buffers of its
# inputs find room there later.
foreach inst [$block getInsts] {
  if {![regexp {^fakeregfile_} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [pin_halo_box $inst] x0 y0 x1 y1
  set soft [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $soft setSoft
}

# EAST STRIP
# The rows between a register file and the core's east edge lie farthest from the supply bumps, and logic
# packed there dropped the most. Global placement keeps them free.
foreach inst [$block getInsts] {
  if {![regexp {^fakeregfile_} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$core xMax] - [$box xMax] > [to_dbu 10.0]} {
    continue
  }
  set soft [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  $soft setSoft
  puts "floorplan: east strip blocked beside [$inst getName]"
}
