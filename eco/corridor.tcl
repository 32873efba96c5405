# CORRIDOR
# The corridor file and the areas that no block shape may reach: each track's wire of the layer's width,
# grown by the layer's spacing, over the corridor's length. A shape counts when it overlaps such an area by
# more than a point. All figures in database units.

proc ::corridor_read {file} {
  set spec [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    dict set spec [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  foreach key {keepout m6_tracks m7_tracks tracks_min} {
    if {![dict exists $spec $key]} {
      error "corridor: no $key in $file"
    }
  }
  return $spec
}

# Layer width and spacing from the technology, in database units.
proc ::corridor_layer_rules {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "corridor: no layer $layer_name"
  }
  return [list [$layer getWidth] [$layer getSpacing] [$layer getPitch]]
}

# Areas as {layer x1 y1 x2 y2}: the open areas that a block shape may not overlap, and each track's own
# wire (the router's obstructions: one a track, since a wider one would be kept at the wide-metal spacing).
proc ::corridor_areas {spec} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [lmap value [dict get $spec keepout] {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
  lassign [lmap value [dict get $spec m6_tracks] {expr {round($value * $dbu)}}] y_first y_last
  lassign [lmap value [dict get $spec m7_tracks] {expr {round($value * $dbu)}}] x_first x_last
  lassign [corridor_layer_rules M6] width6 space6 pitch6
  lassign [corridor_layer_rules M7] width7 space7 pitch7
  set half6 [expr {$width6 / 2}]
  set half7 [expr {$width7 / 2}]
  set east [$die xMax]
  set wires {}
  for {set y $y_first} {$y <= $y_last} {incr y $pitch6} {
    lappend wires [list M6 $kx1 [expr {$y - $half6}] $east [expr {$y + $half6}]]
  }
  for {set x $x_first} {$x <= $x_last} {incr x $pitch7} {
    lappend wires [list M7 [expr {$x - $half7}] $ky1 [expr {$x + $half7}] $ky2]
  }
  set clear [list \
    [list M6 [expr {$kx1 - $space6}] [expr {$y_first - $half6 - $space6}] [expr {$east + $space6}] \
      [expr {$y_last + $half6 + $space6}]] \
    [list M7 [expr {$x_first - $half7 - $space7}] [expr {$ky1 - $space7}] [expr {$x_last + $half7 + $space7}] \
      [expr {$ky2 + $space7}]]]
  set count6 [expr {($y_last - $y_first) / $pitch6 + 1}]
  set count7 [expr {($x_last - $x_first) / $pitch7 + 1}]
  if {$count6 < [dict get $spec tracks_min] || $count7 < [dict get $spec tracks_min]} {
    error "corridor: $count6 M6 and $count7 M7 tracks named, [dict get $spec tracks_min] wanted"
  }
  return [dict create wires $wires clear $clear]
}

proc ::corridor_overlaps {area layer x1 y1 x2 y2} {
  lassign $area area_layer ax1 ay1 ax2 ay2
  return [expr {$layer eq $area_layer && $x2 > $ax1 && $x1 < $ax2 && $y2 > $ay1 && $y1 < $ay2}]
}

# Every signal net with a wire, via or patch in a clear area, with its shapes there by layer.
proc ::corridor_nets {clear} {
  set found [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        foreach area $clear {
          if {[corridor_overlaps $area {*}$box]} {
            dict lappend found [$net getName] [lindex $box 0]
          }
        }
      }
    }
  }
  return $found
}
