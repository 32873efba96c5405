source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set ::faults {}

proc fault {text} {
  lappend ::faults $text
  puts "floorplan: FAIL $text"
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}]
}

proc dbu_box {box} {
  return [list [from_dbu [$box xMin]] [from_dbu [$box yMin]] [from_dbu [$box xMax]] [from_dbu [$box yMax]]]
}

set core [dbu_box [$block getCoreArea]]

# KEEP-OUT
# A hard placement blockage and an obstruction on each layer below M6 must cover it.
set keepout [keepout_box $block]
set items [list [list "the keep-out" $keepout]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [dbu_box [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  fault "no hard placement blockage covers the keep-out $keepout"
}
foreach layer_name $::plan::keepout_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [covers [dbu_box $box] $keepout]} {
      set found 1
    }
  }
  if {!$found} {
    fault "no routing obstruction on $layer_name covers the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlap [dbu_box [$row getBBox]] $keepout]} {
    fault "row [$row getName] crosses the keep-out"
  }
}

# PARTITIONS AND CHANNELS
# Slices 0 to 3 from north to south, one column, channels of at most the plan's width between them.
set partitions [instances_by_number $block lodm_slice {u_slice(\d+)$}]
set previous ""
foreach {number inst} $partitions {
  set box [box_of $inst]
  lappend items [list "partition [$inst getName]" $box]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fault "partition [$inst getName] is not fixed"
  }
  if {![covers $core $box]} {
    fault "partition [$inst getName] lies outside the core"
  }
  if {$previous ne ""} {
    lassign $previous above_name above
    lassign $above ax0 ay0 ax1 ay1
    lassign $box bx0 by0 bx1 by1
    set width [expr {$ay0 - $by1}]
    if {$width <= 0} {
      fault "partition [$inst getName] is not south of $above_name"
    } elseif {$width > $::plan::partition_channel + 1e-6} {
      fault [format "the channel between %s and %s is %.3f um, more than %.1f um" \
        $above_name [$inst getName] $width $::plan::partition_channel]
    }
    if {abs($ax0 - $bx0) > 1e-6} {
      fault "partitions $above_name and [$inst getName] are not in one column"
    }
    lappend items [list "the channel between $above_name and [$inst getName]" \
      [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0]]
  }
  set previous [list [$inst getName] $box]
}

# REGISTER FILES
# Each macro with its halo, the pin side wider, must lie in the core.
foreach inst [$block getInsts] {
  if {![regexp {^fakeregfile_} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    fault "macro [$inst getName] is not placed"
    continue
  }
  if {[pin_side $inst] eq "none"} {
    fault "macro [$inst getName] stands in [$inst getOrient], its pins face neither east nor west"
  }
  set box [halo_box $inst]
  if {![covers $core [box_of $inst]]} {
    fault "macro [$inst getName] lies outside the core"
  }
  lappend items [list "macro [$inst getName] with its halo" $box]
}

# OVERLAPS
for {set i 0} {$i < [llength $items]} {incr i} {
  lassign [lindex $items $i] name box
  for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
    lassign [lindex $items $j] other other_box
    if {[overlap $box $other_box]} {
      fault [format "%s overlaps %s (%s and %s)" $name $other \
        [join [lmap value $box {format %.2f $value}]] [join [lmap value $other_box {format %.2f $value}]]]
    }
  }
}

# MONITOR CORRIDOR
# Where the plan designs the corridor in, each of its tracks on M6 and M7 holds a routing obstruction over the
# corridor's length: M6 from the keep-out's west side to the east edge inside the keep-out's rows, M7 over
# the keep-out's full height inside its columns.
if {[info exists ::env(TOP_CORRIDOR_TRACKS)] && $::env(TOP_CORRIDOR_TRACKS) > 0} {
  lassign $keepout kx0 ky0 kx1 ky1
  set east [from_dbu [[$block getDieArea] xMax]]
  set m6 0
  set m7 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    lassign [dbu_box $box] x0 y0 x1 y1
    switch [[$box getTechLayer] getName] {
      M6 {
        if {$x0 <= $kx0 + 1e-6 && $x1 >= $east - 1e-6 && $y0 >= $ky0 - 1e-6 && $y1 <= $ky1 + 1e-6} {
          incr m6
        }
      }
      M7 {
        if {$y0 <= $ky0 + 1e-6 && $y1 >= $ky1 - 1e-6 && $x0 >= $kx0 - 1e-6 && $x1 <= $kx1 + 1e-6} {
          incr m7
        }
      }
    }
  }
  if {$m6 < $::env(TOP_CORRIDOR_TRACKS) || $m7 < $::env(TOP_CORRIDOR_TRACKS)} {
    fault "the corridor holds $m6 M6 and $m7 M7 track obstructions, $::env(TOP_CORRIDOR_TRACKS) of each wanted"
  } else {
    puts "floorplan: corridor of $m6 M6 and $m7 M7 track obstructions"
  }
}

# AREA LEFT TO LOGIC
# The rows' area outside every partition, register file and placement blockage, hard or soft (the keep-out,
# channels, strips, pin halos and the flow's own macro halos), found row by row as the union of what covers
# each row's middle line, against the standard cells in the design so far.
set covers_rows {}
foreach blockage [$block getBlockages] {
  lappend covers_rows [dbu_box [$blockage getBBox]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(fakeregfile_|lodm_slice$)} [$master getName]]} {
    lappend covers_rows [box_of $inst]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [from_dbu [$master getWidth]] * [from_dbu [$master getHeight]]}]
  }
}
set logic_area 0.0
foreach row [$block getRows] {
  lassign [dbu_box [$row getBBox]] rx0 ry0 rx1 ry1
  set middle [expr {($ry0 + $ry1) / 2}]
  set spans {}
  foreach box $covers_rows {
    lassign $box x0 y0 x1 y1
    if {$y0 < $middle && $y1 > $middle && $x1 > $rx0 && $x0 < $rx1} {
      lappend spans [list [expr {max($x0, $rx0)}] [expr {min($x1, $rx1)}]]
    }
  }
  set covered 0.0
  set reach $rx0
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 > $reach} {
      set covered [expr {$covered + $x1 - max($x0, $reach)}]
      set reach $x1
    }
  }
  set logic_area [expr {$logic_area + ($rx1 - $rx0 - $covered) * ($ry1 - $ry0)}]
}
if {$logic_area <= 0} {
  fault [format "the area left to logic is %.1f um2" $logic_area]
} else {
  set logic_start [expr {100 * $cell_area / $logic_area}]
  puts [format "floorplan: area left to logic %.1f um2, standard cells %.1f um2, %.1f%%" \
    $logic_area $cell_area $logic_start]
  # A plan that names a bound on that start (TOP_LOGIC_START_MAX, in percent) is held to it.
  if {[info exists ::env(TOP_LOGIC_START_MAX)] && $logic_start > $::env(TOP_LOGIC_START_MAX)} {
    fault [format "standard cells take %.1f%% of the area left to logic, more than the plan's %s%%" \
      $logic_start $::env(TOP_LOGIC_START_MAX)]
  }
}

if {[llength $::faults] > 0} {
  puts "floorplan: [llength $::faults] faults, the floorplan is refused"
  exit 1
}
puts "floorplan: [llength $items] keep-out, partitions, channels and macros with halos, no overlap"
