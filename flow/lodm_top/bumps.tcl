read_db $::env(ODB)

# BUMPS
# Each rail is fed at M9 bumps on a 50 um grid, the two rails offset by half a pitch in both directions.
# A bump of 16 um covers part of one M9 strap of its rail; it is given as three feed points along that strap,
# because M9 is thin and one point would overstate the drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 50.0
set pad 16.0
set half [expr {$pitch / 2}]

# The joint array of both rails, half a pitch apart, is centred on the core in each direction, so that the
# outermost bumps of each rail stand as near the core's edges as the pitch allows.
proc array_start {length half} {
  set columns [expr {round($length / $half)}]
  return [expr {($length - $half * ($columns - 1)) / 2.0}]
}
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set start_x [array_start $core_width $half]
set start_y [array_start $core_height $half]
set offsets [list VDD [list $start_x $start_y] VSS [list [expr {$start_x + $half}] [expr {$start_y + $half}]]]

set text ""
foreach {rail offset} $offsets {
  lassign $offset offset_x offset_y
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "bumps: no M9 strap on $rail"
  }
  set points {}
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  for {set x [expr {$x0 + $offset_x}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    set nearest ""
    foreach strap $straps {
      if {$nearest eq "" || abs([lindex $strap 0] - $x) < abs([lindex $nearest 0] - $x)} {
        set nearest $strap
      }
    }
    lassign $nearest strap_x strap_y0 strap_y1
    if {abs($strap_x - $x) > $pad / 2} {
      continue
    }
    for {set y [expr {$y0 + $offset_y}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      foreach step {-1 0 1} {
        set point_y [expr {$y + $step * ($pad / 2 - 1.0)}]
        if {$point_y > $strap_y0 && $point_y < $strap_y1} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
  puts "bumps: $rail fed at [llength $points] points"
  append text "sources.$rail = \[[join $points {, }]\]\n"
}

set channel [open $::env(SOURCES) w]
puts -nonewline $channel $text
close $channel
