# CORRIDOR AGAINST THE GRID
# On the floorplan with its power grid: every track of the corridor (the corridor file that the floorplan
# wrote), as a wire of the layer's width grown by the layer's spacing over the corridor's length, must be clear
# of every supply shape on its layer, of the standard-cell grid and of the macro grids alike. Prints the nearest
# supply edges on each side of each layer's tracks, read from the database. ODB and CORRIDOR from the
# environment.
read_db $::env(ODB)
source [file join [file dirname [info script]] .. .. eco corridor.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spec [corridor_read $::env(CORRIDOR)]
set areas [corridor_areas $spec]
set faults 0
foreach layer_name {M6 M7} {
  set wires {}
  foreach wire [dict get $areas wires] {
    if {[lindex $wire 0] eq $layer_name} {
      lappend wires [lrange $wire 1 end]
    }
  }
  set spacing [[[ord::get_db_tech] findLayer $layer_name] getSpacing]
  lassign [lindex $wires 0] wx0 wy0 wx1 wy1
  lassign [lindex $wires end] vx0 vy0 vx1 vy1
  set horizontal [expr {$layer_name eq "M6"}]
  set below ""
  set above ""
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        incr shapes
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach wire $wires {
          lassign $wire ax0 ay0 ax1 ay1
          if {$x1 > $ax0 - $spacing && $x0 < $ax1 + $spacing && $y1 > $ay0 - $spacing && $y0 < $ay1 + $spacing} {
            puts [format "corridor: FAIL %s supply shape of %s at %.3f %.3f %.3f %.3f um within spacing of a track" \
              $layer_name [$net getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
              [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
            incr faults
            break
          }
        }
        # The nearest edges beside the tracks, over the corridor's length.
        if {$horizontal} {
          if {$x1 > $wx0 && $x0 < $wx1} {
            if {$y1 <= $wy0 && ($below eq "" || $y1 > $below)} { set below $y1 }
            if {$y0 >= $vy1 && ($above eq "" || $y0 < $above)} { set above $y0 }
          }
        } else {
          if {$y1 > $wy0 && $y0 < $wy1} {
            if {$x1 <= $wx0 && ($below eq "" || $x1 > $below)} { set below $x1 }
            if {$x0 >= $vx1 && ($above eq "" || $x0 < $above)} { set above $x0 }
          }
        }
      }
    }
  }
  if {$shapes == 0} {
    puts "corridor: FAIL no supply shape on $layer_name: the grid is not in this database"
    incr faults
  }
  set side [expr {$horizontal ? "south and north" : "west and east"}]
  puts [format "corridor: %s tracks %.3f to %.3f um, nearest supply edges %s: %s and %s um" $layer_name \
    [expr {$horizontal ? ($wy0 + $wy1) / 2.0 / $dbu : ($wx0 + $wx1) / 2.0 / $dbu}] \
    [expr {$horizontal ? ($vy0 + $vy1) / 2.0 / $dbu : ($vx0 + $vx1) / 2.0 / $dbu}] $side \
    [expr {$below eq "" ? "none" : [format %.3f [expr {double($below) / $dbu}]]}] \
    [expr {$above eq "" ? "none" : [format %.3f [expr {double($above) / $dbu}]]}]]
}
if {$faults > 0} {
  puts "corridor: $faults supply shapes in the corridor, the grid is refused"
  exit 1
}
puts "corridor: every track clear of the grid on M6 and M7"
