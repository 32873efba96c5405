# LEF AND LIBERTY VIEWS READ BACK
# Reads the routed database of a level (DATABASE), then its abstract (LEF) and its timing views (LIBS, a list
# of {CORNER FILE}), and holds the views to the database: the cell's size is the die's, its signal pins are
# the design's ports with their directions and each has a shape, the supply pins have shapes on SUPPLY_LAYER,
# every layer of OBS_LAYERS is obstructed, and each timing view has the same pins with arcs, at its corner's
# voltage and temperature (CONDITIONS, a list of {CORNER VOLTS CELSIUS}). Exit 1 on any fault and on a view
# that the tool cannot read.

proc fail {text} {
  puts "handoff_views_check: FAIL $::env(NAME): $text"
  exit 1
}

proc need_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no file $file"
  }
}

set faults {}
# Whether the union of BOXES covers BOX: every cell of the grid that their edges draw over BOX lies in one.
proc union_covers {box boxes} {
  lassign $box x0 y0 x1 y1
  set clipped {}
  foreach other $boxes {
    lassign $other a b c d
    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
      lappend clipped [list [expr {max($a, $x0)}] [expr {max($b, $y0)}] [expr {min($c, $x1)}] [expr {min($d, $y1)}]]
    }
  }
  set xs [lsort -integer -unique [concat $x0 $x1 {*}[lmap other $clipped {list [lindex $other 0] [lindex $other 2]}]]]
  set ys [lsort -integer -unique [concat $y0 $y1 {*}[lmap other $clipped {list [lindex $other 1] [lindex $other 3]}]]]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set inside 0
      foreach other $clipped {
        if {[lindex $other 0] <= $xa && [lindex $other 2] >= $xb && [lindex $other 1] <= $ya && [lindex $other 3] >= $yb} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

proc fault {text} {
  lappend ::faults $text
  puts "handoff_views_check: $::env(NAME): $text"
}

# ROUTED DATABASE
need_file $::env(DATABASE)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# ABSTRACT
need_file $::env(LEF)
if {[catch {read_lef $::env(LEF)} message]} {
  fail "the abstract does not read: $message"
}
set cell $::env(CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
  fail "the abstract holds no cell $cell"
}
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] (database units)"
}

set pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getSigType] [list $name [lsort -unique $layers]]
    continue
  }
  dict set pins $name [string tolower [$mterm getIoType]]
  if {![llength $layers]} {
    fault "pin $name has no shape"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fault "no $type pin"
  } elseif {$::env(SUPPLY_LAYER) ni [lindex [dict get $supplies $type] 1]} {
    fault "$type pin [lindex [dict get $supplies $type] 0] has no shape on $::env(SUPPLY_LAYER)"
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    fault "port $name of the design is no pin of the abstract"
  } elseif {[dict get $pins $name] ne $direction} {
    fault "pin $name is [dict get $pins $name] in the abstract, $direction in the design"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    fault "pin $name of the abstract is no port of the design"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique $obstructed]
foreach layer $::env(OBS_LAYERS) {
  if {$layer ni $obstructed} {
    fault "no obstruction on $layer"
  }
}
puts "handoff_views_check: $::env(NAME) abstract: [dict size $pins] signal pins, supplies\
  [join [lmap {type item} $supplies {format "%s on %s" [lindex $item 0] [lindex $item 1]}] {, }], obstructions on\
  [join $obstructed { }]"

# KEEP-OUT
# With KEEPOUT_FREE_LAYERS given, the abstract must leave the monitor keep-out open on those layers, cover
# the rest of the die on every layer of OBS_LAYERS as before, and over the keep-out cover each shape that the
# database holds there by an obstruction, or by a pin shape of the shape's own net. The database must hold
# no cell and no shape on the open layers there. With CORRIDOR given as well, the corridor's areas on M6 and
# M7 are left out of the die that must be covered.
if {[info exists ::env(KEEPOUT_FREE_LAYERS)]} {
  source [file join [file dirname [info script]] .. flow handoff keepout.tcl]
  set corridor {}
  if {[info exists ::env(CORRIDOR)]} {
    if {[catch {corridor_open $block [corridor_read $::env(CORRIDOR)]} corridor]} {
      fail "the corridor does not read: $corridor"
    }
  }
  set keepout [keepout_dbu $block]
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  set boxes [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pin_boxes [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          dict lappend pin_boxes "[$mterm getName] [[$box getTechLayer] getName]" \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  foreach layer $::env(KEEPOUT_FREE_LAYERS) {
    if {![dict exists $boxes $layer]} {
      continue
    }
    set inside 0
    foreach box [dict get $boxes $layer] {
      if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr inside
      }
    }
    if {$inside} {
      fault "obstruction on $layer over the keep-out ($inside boxes)"
    }
  }

  # The die outside the keep-out as four rectangles, each of which the union of a layer's boxes must cover.
  set frame [list [list [$die xMin] [$die yMin] [$die xMax] $keep_y0] [list [$die xMin] $keep_y1 [$die xMax] [$die yMax]] \
    [list [$die xMin] $keep_y0 $keep_x0 $keep_y1] [list $keep_x1 $keep_y0 [$die xMax] $keep_y1]]
  foreach layer $::env(OBS_LAYERS) {
    if {![dict exists $boxes $layer]} {
      continue
    }
    foreach part $frame {
      lassign $part px0 py0 px1 py1
      set clipped {}
      set candidates [dict get $boxes $layer]
      foreach area $corridor {
        if {[lindex $area 0] eq $layer} {
          lappend candidates [lrange $area 1 4]
        }
      }
      foreach box $candidates {
        if {[overlaps $box $px0 $py0 $px1 $py1]} {
          lassign $box a b c d
          lappend clipped [list [expr {max($a, $px0)}] [expr {max($b, $py0)}] [expr {min($c, $px1)}] [expr {min($d, $py1)}]]
        }
      }
      set xs [lsort -integer -unique [concat $px0 $px1 {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
      set ys [lsort -integer -unique [concat $py0 $py1 {*}[lmap box $clipped {list [lindex $box 1] [lindex $box 3]}]]]
      set open 0
      foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
          set covered 0
          foreach box $clipped {
            if {[lindex $box 0] <= $xa && [lindex $box 2] >= $xb && [lindex $box 1] <= $ya && [lindex $box 3] >= $yb} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            set open [expr {$open + double($xb - $xa) * ($yb - $ya)}]
          }
        }
      }
      if {$open > 0} {
        fault [format "%s is open over %.3f um2 outside the keep-out" $layer [expr {$open / pow([$block getDbUnitsPerMicron], 2)}]]
      }
    }
  }

  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {[overlaps [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      fault "cell [$inst getName] of the database lies in the keep-out"
    }
  }
  set shapes [keepout_shapes $block $keepout]
  set uncovered [dict create]
  foreach shape $shapes {
    lassign $shape layer net kind x0 y0 x1 y1
    if {$layer in $::env(KEEPOUT_FREE_LAYERS)} {
      fault "the database has a $kind of $net on $layer in the keep-out"
      continue
    }
    set x0 [expr {max($x0, $keep_x0)}]
    set y0 [expr {max($y0, $keep_y0)}]
    set x1 [expr {min($x1, $keep_x1)}]
    set y1 [expr {min($y1, $keep_y1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
      continue
    }
    set candidates {}
    if {[dict exists $boxes $layer]} {
      lappend candidates {*}[dict get $boxes $layer]
    }
    if {[dict exists $pin_boxes "$net $layer"]} {
      lappend candidates {*}[dict get $pin_boxes "$net $layer"]
    }
    set covered 0
    foreach box $candidates {
      if {[lindex $box 0] <= $x0 && [lindex $box 1] <= $y0 && [lindex $box 2] >= $x1 && [lindex $box 3] >= $y1} {
        set covered 1
        break
      }
    }
    # Beside the corridor an obstruction can come in two pieces, one of them at the layer's width.
    if {!$covered && [union_covers [list $x0 $y0 $x1 $y1] $candidates]} {
      set covered 1
    }
    if {!$covered} {
      dict incr uncovered $layer
    }
  }
  dict for {layer count} $uncovered {
    fault "$count shapes of the database on $layer in the keep-out are neither obstructed nor pins of their net"
  }
  set inside_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  puts "handoff_views_check: $::env(NAME) keep-out [join [keepout_box $block] { }] um: open on\
    [join $::env(KEEPOUT_FREE_LAYERS) { }]; [llength $shapes] shapes of the database inside on [join $inside_layers { }]"

  # MONITOR CORRIDOR
  # The abstract must hold no obstruction and no pin shape over the corridor's open areas, and the database
  # no wire, via, strap or pin there, nor a cell with shapes on the area's layer. A box counts when it
  # overlaps an area by more than an edge.
  if {[llength $corridor]} {
    set bounds [corridor_bounds $block $corridor]
    set nearby [concat [keepout_shapes $block $bounds] [pin_shapes $block $bounds]]
    set found [dict create M6 0 M7 0]
    foreach area $corridor {
      lassign $area layer ax0 ay0 ax1 ay1
      set count 0
      if {[dict exists $boxes $layer]} {
        foreach box [dict get $boxes $layer] {
          if {[overlaps $box $ax0 $ay0 $ax1 $ay1]} {
            incr count
          }
        }
      }
      if {$count} {
        fault "obstruction on $layer over the corridor ($count boxes)"
      }

      # An obstruction at the corridor's edge must carry the layer's width as its design-rule width, or the
      # chip's router keeps an outer track at the wide-metal spacing from it.
      set tech_layer [[$block getTech] findLayer $layer]
      set reach [expr {2 * [$tech_layer getSpacing]}]
      set wide 0
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $outline [expr {$ax0 - $reach}] [expr {$ay0 - $reach}] [expr {$ax1 + $reach}] [expr {$ay1 + $reach}]]
            && [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}] > [$tech_layer getWidth]
            && ([$box getDesignRuleWidth] <= 0 || [$box getDesignRuleWidth] > [$tech_layer getWidth])} {
          incr wide
        }
      }
      if {$wide} {
        fault "$wide obstructions on $layer at the corridor's edge without the layer's design-rule width"
      }
      dict for {key pin_list} $pin_boxes {
        lassign $key pin pin_layer
        foreach box $pin_list {
          if {$pin_layer eq $layer && [overlaps $box $ax0 $ay0 $ax1 $ay1]} {
            fault "pin $pin of the abstract on $layer over the corridor"
          }
        }
      }
      set area_box [list $ax0 $ay0 $ax1 $ay1]
      foreach shape $nearby {
        lassign $shape shape_layer net kind x0 y0 x1 y1
        if {$shape_layer eq $layer && [overlaps [list $x0 $y0 $x1 $y1] $ax0 $ay0 $ax1 $ay1]} {
          fault "the database has a $kind of $net on $layer in the corridor"
          dict incr found $layer
        }
      }
      foreach inst [$block getInsts] {
        set outline [$inst getBBox]
        if {![overlaps [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $ax0 $ay0 $ax1 $ay1]} {
          continue
        }
        set master [$inst getMaster]
        set master_layers [lmap box [$master getObstructions] {
          if {[$box getTechLayer] eq "NULL"} continue
          [$box getTechLayer] getName
        }]
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              if {[$box getTechLayer] ne "NULL"} {
                lappend master_layers [[$box getTechLayer] getName]
              }
            }
          }
        }
        if {$layer in $master_layers} {
          fault "cell [$inst getName] with shapes on $layer lies under the corridor"
          dict incr found $layer
        }
      }
      puts [format "handoff_views_check: %s corridor %s open at %.3f %.3f %.3f %.3f um: %d obstructions, %d shapes of the database" \
        $::env(NAME) $layer {*}[lmap value $area_box {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
        $count [dict get $found $layer]]
    }
  }
} elseif {[info exists ::env(CORRIDOR)]} {
  fail "a corridor is given without the keep-out's layers"
}

# TIMING VIEWS
# The voltage and temperature are read from the file's header, because the tool keeps no query for them.
set conditions [dict create]
foreach item $::env(CONDITIONS) {
  dict set conditions [lindex $item 0] [lrange $item 1 2]
}
foreach item $::env(LIBS) {
  lassign $item corner file
  need_file $file
  set before [lmap lib [get_libs *] {get_name $lib}]
  if {[catch {read_liberty $file} message]} {
    fail "$corner timing view does not read: $message"
  }
  set added [lmap lib [get_libs *] {
    set name [get_name $lib]
    if {$name in $before} continue
    set name
  }]
  if {[llength $added] != 1} {
    fail "$corner timing view $file adds [llength $added] libraries"
  }
  set library [lindex $added 0]
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {![llength $lib_cell]} {
    fail "$corner timing view holds no cell $cell"
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins $library/$cell/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $pins {
    if {![dict exists $lib_pins $name]} {
      fault "$corner: pin $name of the abstract is not in the timing view"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      fault "$corner: pin $name is [dict get $lib_pins $name] in the timing view, $direction in the abstract"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $pins $name]} {
      fault "$corner: pin $name of the timing view is not in the abstract"
    }
  }
  set arcs [llength [get_timing_edges -of_objects $lib_cell]]
  if {$arcs == 0} {
    fault "$corner: the timing view has no arc"
  }

  set channel [open $file]
  set header [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> volts] ||
      ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> celsius]} {
    fail "$corner: no nominal voltage or temperature in the header of $file"
  }
  if {![dict exists $conditions $corner]} {
    fail "no conditions given for corner $corner"
  }
  lassign [dict get $conditions $corner] want_volts want_celsius
  if {abs($volts - $want_volts) > 1e-3 || abs($celsius - $want_celsius) > 1e-3} {
    fault "$corner: the timing view is at $volts V and $celsius C, the corner at $want_volts V and $want_celsius C"
  }
  puts "handoff_views_check: $::env(NAME) $corner timing view [file tail $file]: [dict size $lib_pins] pins, $arcs arc sets,\
    $volts V, $celsius C"
}

if {[llength $faults]} {
  fail "[llength $faults] faults"
}
puts "handoff_views_check: PASS $::env(NAME)"
