# TOP VIEWS
# One session writes either the abstract (VIEW_LEF) or the timing model of one corner (VIEW_LIB). The model
# comes from the routed top with its extracted wires and its built tree, the partitions and the register
# files timed by their own views of that corner, and constraint files without port drivers, so that no
# driver's delay is counted into the arcs.
read_db $::env(TOP_ODB)

# ABSTRACT
# Pins, the supply pins on the bump straps, and every layer in use obstructed over the die but the monitor
# keep-out. Over the keep-out the abstract shows what the layout holds: nothing below M6, and above it each
# wire, via and strap of the block grown by its layer's spacing. The supply straps there stay bare pins,
# which the chip may tap for the monitor.
if {[info exists ::env(VIEW_LEF)]} {
  source [file join [file dirname [info script]] keepout.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [keepout_dbu $block] keep_x0 keep_y0 keep_x1 keep_y1

  # MONITOR CORRIDOR
  # With CORRIDOR (the ECO's layout), M6 stays open over the corridor's tracks from the keep-out's west side
  # to the east edge, and M7 over its tracks across the keep-out. The opening is each layer's clear area,
  # the outer tracks' wires grown by the layer's spacing, rather than the wires alone: the chip's router
  # keeps its own spacing from every obstruction, so an opening only as wide as the wires would leave no
  # track usable. The layout holds no shape of the block in the clear area (the ECO's corridor check).
  set open {}
  if {[info exists ::env(CORRIDOR)]} {
    set corridor [corridor_read $::env(CORRIDOR)]
    set open [corridor_open $block $corridor]
  }
  # A floorplan that designed the corridor in holds its tracks with M6 and M7 routing obstructions, which kept
  # the block's router off them; they are left out here as in the sign-off DEF, since the tracks are the chip's.
  foreach obstruction [$block getObstructions] {
    set obstruction_layer [[$obstruction getBBox] getTechLayer]
    if {$obstruction_layer ne "NULL" && [$obstruction_layer getName] in {M6 M7}} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [list [[$bterm getNet] getName] [[$box getTechLayer] getName]]
        }
      }
    }
  }

  set tech [[ord::get_db] getTech]
  set inside [dict create]
  set shapes [keepout_shapes $block [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]]
  set report ""
  if {[info exists ::env(KEEPOUT_REPORT)]} {
    set report $::env(KEEPOUT_REPORT)
    keepout_report $block $shapes $report
  }

  # An abstract open over a corridor that the layout still crosses would let the chip's wires short to the
  # block's, so every track must be free.
  if {[llength $open]} {
    set bounds [corridor_bounds $block $open]
    set free [corridor_report $block $corridor [concat [keepout_shapes $block $bounds] [pin_shapes $block $bounds]] \
      $report]
    foreach {layer count tracks} $free {
      puts "abstract: corridor $layer $count of $tracks tracks free"
      if {$count < $tracks} {
        error "abstract: the layout crosses the corridor on $layer ($count of $tracks tracks free)"
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer net kind x0 y0 x1 y1
    if {[list $net $layer] in $pin_layers} {
      continue
    }
    set grow [[$tech findLayer $layer] getSpacing]
    set box [list [expr {max($x0 - $grow, $keep_x0)}] [expr {max($y0 - $grow, $keep_y0)}] \
      [expr {min($x1 + $grow, $keep_x1)}] [expr {min($y1 + $grow, $keep_y1)}]]
    if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
      foreach piece [box_minus $layer $box $open] {
        dict lappend inside $layer $piece
      }
    }
  }

  set whole $::env(VIEW_LEF).whole
  write_abstract_lef -bloat_occupied_layers $whole
  set channel [open $whole]
  set lines [split [read $channel] \n]
  close $channel
  file delete $whole

  proc rect {box} {
    upvar dbu dbu
    return "     RECT  [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] { }] ;"
  }
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set frame [list [list [$die xMin] [$die yMin] [$die xMax] $keep_y0] [list [$die xMin] $keep_y1 [$die xMax] [$die yMax]] \
    [list [$die xMin] $keep_y0 $keep_x0 $keep_y1] [list $keep_x1 $keep_y0 [$die xMax] $keep_y1]]

  # Each layer's rectangle over the die becomes the four around the keep-out, followed by the layer's
  # shapes inside it. A layer obstructed only inside the keep-out, such as a via layer, comes last.
  set written {}
  set in_obstructions 0
  set layer ""
  set output {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend written $layer
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      dict for {extra boxes} $inside {
        if {$extra in $written} {
          continue
        }
        lappend output "    LAYER $extra ;"
        foreach box $boxes {
          lappend output [rect $box]
        }
      }
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d] &&
      [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}] eq $die_box} {
      foreach box $frame {
        foreach piece [box_minus $layer $box $open] {
          lappend output [rect $piece]
        }
      }
      if {[dict exists $inside $layer]} {
        foreach box [dict get $inside $layer] {
          lappend output [rect $box]
        }
      }
      continue
    } elseif {$in_obstructions && [regexp {^\s*RECT} $line]} {
      error "abstract: obstruction on $layer is not the die: $line"
    }
    lappend output $line
  }
  # EDGES OF THE CORRIDOR
  # An obstruction wider than the layer's width is kept at the wide-metal spacing (72 nm on M6 and M7), which
  # would cost the chip the corridor's outer tracks. Within 80 nm of an opening the obstructions are written
  # with the layer's width as their design-rule width, so that the chip's wire on an outer track needs only
  # the spacing of a wire of that width; the block's own shapes beside the corridor are held to the spacing
  # that they need by the ECO's corridor check.
  if {[llength $open]} {
    set halo_grow 80
    set halos {}
    foreach area $open {
      lassign $area layer a b c d
      lappend halos [list $layer [expr {$a - $halo_grow}] [expr {$b - $halo_grow}] [expr {$c + $halo_grow}] \
        [expr {$d + $halo_grow}]]
    }
    set halo_layers [lsort -unique [lmap area $open {lindex $area 0}]]
    set edged {}
    set near [dict create]
    set in_obstructions 0
    set layer ""
    foreach line $output {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
      } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        dict for {edge_layer boxes} $near {
          set width [format %.3f [expr {double([[$tech findLayer $edge_layer] getWidth]) / $dbu}]]
          lappend edged "    LAYER $edge_layer DESIGNRULEWIDTH $width ;"
          foreach box $boxes {
            lappend edged [rect $box]
          }
        }
        set in_obstructions 0
      } elseif {$in_obstructions && $layer in $halo_layers &&
        [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
        set box [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
        foreach piece [box_minus $layer $box $halos] {
          lappend edged [rect $piece]
        }
        foreach halo $halos {
          lassign $halo halo_layer h0 h1 h2 h3
          lassign $box x0 y0 x1 y1
          if {$halo_layer eq $layer && [overlaps $box $h0 $h1 $h2 $h3]} {
            dict lappend near $layer [list [expr {max($x0, $h0)}] [expr {max($y0, $h1)}] \
              [expr {min($x1, $h2)}] [expr {min($y1, $h3)}]]
          }
        }
        continue
      }
      lappend edged $line
    }
    set output $edged
    dict for {edge_layer boxes} $near {
      puts "abstract: $edge_layer [llength $boxes] obstructions beside the corridor at the layer's width"
    }
  }

  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "abstract: keep-out [keepout_box $block] um, obstructed inside on\
    [join [lmap {layer boxes} $inside {format "%s (%d)" $layer [llength $boxes]}] {, }]"
  foreach area $open {
    lassign $area layer a b c d
    puts [format "abstract: %s open over the corridor at %.3f %.3f %.3f %.3f um" $layer \
      {*}[lmap value [list $a $b $c $d] {expr {double($value) / $dbu}}]]
  }
  exit 0
}

# TIMING MODEL OF ONE CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach sdc_file $::env(VIEW_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set library [[ord::get_db_block] getName]_$::env(VIEW_CORNER)
if {[info exists ::env(VIEW_LIBRARY)]} {
  set library $::env(VIEW_LIBRARY)
}
write_timing_model -library_name $library $::env(VIEW_LIB)
report_clock_latency -digits 1
