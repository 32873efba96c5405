# Shapes of the routed top over the monitor keep-out, for its abstract and its crossing report.
source [file join [file dirname [info script]] .. lodm_top floorplan_plan.tcl]
source [file join [file dirname [info script]] .. .. eco corridor.tcl]

proc ::overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# Every wire, via and strap shape that reaches into BOX (database units), as a list of
# {layer net kind x0 y0 x1 y1}, where kind is wire, via or strap. Vias are broken into their layers.
proc ::keepout_shapes {block box} {
  lassign $box x0 y0 x1 y1
  set shapes {}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      set shape [odb::dbShape]
      while {[$iterator next $shape]} {
        set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![overlaps $outline $x0 $y0 $x1 $y1]} {
          continue
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] via_x via_y
          foreach part [[$shape getTechVia] getBoxes] {
            lappend shapes [list [[$part getTechLayer] getName] $name via \
              [expr {$via_x + [$part xMin]}] [expr {$via_y + [$part yMin]}] \
              [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
          }
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] $name wire {*}$outline]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach part [$swire getWires] {
        set outline [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        if {![overlaps $outline $x0 $y0 $x1 $y1]} {
          continue
        }
        if {![$part isVia]} {
          lappend shapes [list [[$part getTechLayer] getName] $name strap {*}$outline]
          continue
        }
        lassign [$part getViaXY] via_x via_y
        set via [$part getTechVia]
        if {$via eq "NULL"} {
          set via [$part getBlockVia]
        }
        # A strap via is an array of cuts: each layer of it is taken as one box around its shapes.
        set bounds [dict create]
        foreach cut [$via getBoxes] {
          set layer [[$cut getTechLayer] getName]
          set box [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
          if {[dict exists $bounds $layer]} {
            lassign [dict get $bounds $layer] a b c d
            set box [list [expr {min($a, [lindex $box 0])}] [expr {min($b, [lindex $box 1])}] \
              [expr {max($c, [lindex $box 2])}] [expr {max($d, [lindex $box 3])}]]
          }
          dict set bounds $layer $box
        }
        dict for {layer box} $bounds {
          lassign $box a b c d
          lappend shapes [list $layer $name via [expr {$via_x + $a}] [expr {$via_y + $b}] \
            [expr {$via_x + $c}] [expr {$via_y + $d}]]
        }
      }
    }
  }
  return $shapes
}

# The keep-out of the block in database units.
proc ::keepout_dbu {block} {
  return [lmap value [keepout_box $block] {to_dbu $value}]
}

# Occupied stretches along each track of LAYER: a dict from track to a list of {low high} along it. A shape
# blocks every track closer to it than the layer's spacing plus half its width.
proc ::track_occupancy {block layer_name tracks shapes} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grow [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set occupied [dict create]
  foreach track $tracks {
    dict set occupied $track {}
  }
  foreach shape $shapes {
    lassign $shape layer net kind x0 y0 x1 y1
    if {$layer ne $layer_name} {
      continue
    }
    if {$horizontal} {
      set across [list $y0 $y1]
      set along [list [expr {$x0 - $grow}] [expr {$x1 + $grow}]]
    } else {
      set across [list $x0 $x1]
      set along [list [expr {$y0 - $grow}] [expr {$y1 + $grow}]]
    }
    foreach track $tracks {
      if {$track > [lindex $across 0] - $grow && $track < [lindex $across 1] + $grow} {
        dict lappend occupied $track $along
      }
    }
  }
  return $occupied
}

proc ::is_free {stretches position} {
  foreach stretch $stretches {
    if {$position > [lindex $stretch 0] && $position < [lindex $stretch 1]} {
      return 0
    }
  }
  return 1
}

# The tracks of a layer that lie inside the keep-out.
proc ::keepout_tracks {block layer_name box} {
  lassign $box x0 y0 x1 y1
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
    set low $y0
    set high $y1
  } else {
    set all [$grid getGridX]
    set low $x0
    set high $x1
  }
  set half [expr {[$layer getWidth] / 2}]
  return [lsort -integer -unique [lmap track $all {
    if {$track - $half < $low || $track + $half > $high} continue
    set track
  }]]
}

# What crosses the keep-out on M6 to M9, the tracks left free across it, and the places where a via stack
# from an M9 supply pin can reach M5 through free room on M8, M7 and M6.
proc ::keepout_report {block shapes file} {
  set box [keepout_dbu $block]
  lassign $box x0 y0 x1 y1
  set channel [open $file w]
  puts $channel "keep-out [join [keepout_box $block] { }] um in the block's frame"

  set cells 0
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {[overlaps [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $x0 $y0 $x1 $y1]} {
      incr cells
    }
  }
  set low_shapes 0
  foreach shape $shapes {
    if {[lindex $shape 0] in {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5}} {
      incr low_shapes
    }
  }
  puts $channel "cells inside $cells, shapes below M6 inside $low_shapes"

  puts $channel [format "%-6s %-10s %8s %6s %8s %10s %10s %7s %6s" layer direction wires nets vias \
    "VDD_straps" "VSS_straps" tracks free]
  set occupancy [dict create]
  set track_lists [dict create]
  foreach layer_name {M6 M7 M8 M9} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set wires 0
    set vias 0
    set nets [dict create]
    set straps [dict create VDD 0 VSS 0]
    foreach shape $shapes {
      lassign $shape shape_layer net kind
      if {$shape_layer ne $layer_name} {
        continue
      }
      switch $kind {
        wire {
          incr wires
          dict set nets $net 1
        }
        via {
          incr vias
        }
        strap {
          dict incr straps $net
        }
      }
    }
    set tracks [keepout_tracks $block $layer_name $box]
    set occupied [track_occupancy $block $layer_name $tracks $shapes]
    set low [expr {[$layer getDirection] eq "HORIZONTAL" ? $x0 : $y0}]
    set high [expr {[$layer getDirection] eq "HORIZONTAL" ? $x1 : $y1}]
    set free 0
    dict for {track stretches} $occupied {
      set blocked 0
      foreach stretch $stretches {
        if {[lindex $stretch 1] > $low && [lindex $stretch 0] < $high} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr free
      }
    }
    dict set occupancy $layer_name $occupied
    dict set track_lists $layer_name $tracks
    puts $channel [format "%-6s %-10s %8d %6d %8d %10d %10d %7d %6d" $layer_name [string tolower [$layer getDirection]] \
      $wires [dict size $nets] $vias [dict get $straps VDD] [dict get $straps VSS] [llength $tracks] $free]
  }

  # Supply taps: crossings of an M7 and an M6 track, free on M6, M7 and M8, under an M9 pin strap.
  set pins [dict create VDD {} VSS {}]
  foreach bterm [$block getBTerms] {
    set net [[$bterm getNet] getName]
    if {$net ni {VDD VSS}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] eq "M9"} {
          dict lappend pins $net [list [$pin_box xMin] [$pin_box xMax]]
        }
      }
    }
  }
  set m8 [dict get $occupancy M8]
  set m8_tracks [dict get $track_lists M8]
  set half_m9 [expr {[[[[ord::get_db] getTech] findLayer M9] getWidth] / 2}]
  foreach net {VDD VSS} {
    set taps 0
    foreach x [dict get $track_lists M7] {
      set under 0
      foreach strap [dict get $pins $net] {
        if {$x >= [lindex $strap 0] + $half_m9 && $x <= [lindex $strap 1] - $half_m9} {
          set under 1
        }
      }
      if {!$under} {
        continue
      }
      set m7_free [dict get $occupancy M7 $x]
      foreach y [dict get $track_lists M6] {
        if {![is_free $m7_free $y] || ![is_free [dict get $occupancy M6 $y] $x]} {
          continue
        }
        # The nearest M8 track stands for the row of the stack on M8.
        set nearest [lindex $m8_tracks 0]
        foreach track $m8_tracks {
          if {abs($track - $y) < abs($nearest - $y)} {
            set nearest $track
          }
        }
        if {[is_free [dict get $m8 $nearest] $x]} {
          incr taps
        }
      }
    }
    puts $channel "supply taps from M9 $net pins down to M5: $taps track crossings free on M6, M7 and M8"
  }
  close $channel
}

# Pin shapes of the block's ports that reach into BOX, as {layer net pin x0 y0 x1 y1}.
proc ::pin_shapes {block box} {
  lassign $box x0 y0 x1 y1
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set outline [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        if {[$pin_box getTechLayer] ne "NULL" && [overlaps $outline $x0 $y0 $x1 $y1]} {
          lappend shapes [list [[$pin_box getTechLayer] getName] [[$bterm getNet] getName] pin {*}$outline]
        }
      }
    }
  }
  return $shapes
}

# MONITOR CORRIDOR
# The areas that the abstract leaves open for the monitor's corridor, as {layer x0 y0 x1 y1} in database
# units: each layer's clear area from the corridor file (the tracks' wires grown by the layer's spacing),
# cut along the tracks to the keep-out's west side and the die's east edge on M6, and to the keep-out's
# height on M7. The corridor file must name the layout's own keep-out.
proc ::corridor_open {block spec} {
  set keepout [keepout_dbu $block]
  set named [lmap value [dict get $spec keepout] {to_dbu $value}]
  if {$named ne $keepout} {
    error "corridor: the corridor file's keep-out is [dict get $spec keepout] um, the layout's [keepout_box $block] um"
  }
  lassign $keepout x0 y0 x1 y1
  set east [[$block getDieArea] xMax]
  set open {}
  foreach area [dict get [corridor_areas $spec] clear] {
    lassign $area layer a b c d
    lappend open [list $layer [expr {max($a, $x0)}] [expr {max($b, $y0)}] [expr {min($c, $east)}] [expr {min($d, $y1)}]]
  }
  return $open
}

# The box around the keep-out and the open areas, searched once for the shapes near the corridor.
proc ::corridor_bounds {block open} {
  set bounds [keepout_dbu $block]
  foreach area $open {
    lassign $area layer a b c d
    lassign $bounds x0 y0 x1 y1
    set bounds [list [expr {min($x0, $a)}] [expr {min($y0, $b)}] [expr {max($x1, $c)}] [expr {max($y1, $d)}]]
  }
  return $bounds
}

# BOX on LAYER less the open areas of that layer, as the pieces below, above, left and right of each area.
proc ::box_minus {layer box open} {
  set pieces [list $box]
  foreach area $open {
    lassign $area area_layer ax0 ay0 ax1 ay1
    if {$area_layer ne $layer} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {![overlaps $piece $ax0 $ay0 $ax1 $ay1]} {
        lappend next $piece
        continue
      }
      if {$y0 < $ay0} {
        lappend next [list $x0 $y0 $x1 $ay0]
      }
      if {$y1 > $ay1} {
        lappend next [list $x0 $ay1 $x1 $y1]
      }
      set low [expr {max($y0, $ay0)}]
      set high [expr {min($y1, $ay1)}]
      if {$x0 < $ax0} {
        lappend next [list $x0 $low $ax0 $high]
      }
      if {$x1 > $ax1} {
        lappend next [list $ax1 $low $x1 $high]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Free tracks of the corridor, appended to the crossing report FILE if one is named: a track is free when no
# wire, via, strap or pin of the block on its layer comes within the layer's spacing of the track's wire.
# Returns {layer free tracks ...}.
proc ::corridor_report {block spec shapes file} {
  set tech [[ord::get_db] getTech]
  set channel [open [expr {$file eq "" ? "/dev/null" : $file}] a]
  set free_counts {}
  set wires [dict get [corridor_areas $spec] wires]
  foreach layer_name {M6 M7} key {m6_tracks m7_tracks} {
    set space [[$tech findLayer $layer_name] getSpacing]
    set tracks 0
    set free 0
    set blocking [dict create]
    foreach wire $wires {
      lassign $wire wire_layer x0 y0 x1 y1
      if {$wire_layer ne $layer_name} {
        continue
      }
      incr tracks
      set grown [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
      set blocked 0
      foreach shape $shapes {
        lassign $shape shape_layer net kind a b c d
        if {$shape_layer eq $layer_name && [overlaps [list $a $b $c $d] {*}$grown]} {
          set blocked 1
          dict set blocking "$kind of $net" 1
        }
      }
      if {!$blocked} {
        incr free
      }
    }
    lassign [dict get $spec $key] first last
    set direction [expr {$layer_name eq "M6" ? "y" : "x"}]
    puts $channel [format "corridor %s: %d tracks at %s %.3f to %.3f um, %d free" $layer_name $tracks $direction \
      $first $last $free]
    foreach item [lrange [dict keys $blocking] 0 9] {
      puts $channel "corridor $layer_name: blocked by the $item"
    }
    lappend free_counts $layer_name $free $tracks
  }
  close $channel
  return $free_counts
}
