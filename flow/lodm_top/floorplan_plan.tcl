# Shared by the macro placement and the floorplan check. Hooks are sourced inside a procedure, so
# everything here is global.

# PLAN
# Keep-out: 25 x 25 um centred at 80% of the die width and 45% of its height, no cells and no wires
# below M6. The pin halo holds about five hold buffers for each register file input.
namespace eval ::plan {
  variable keepout_size 25.0
  variable keepout_centre {0.80 0.45}
  variable keepout_layers {M1 M2 M3 M4 M5}
  variable partition_channel 12.0
  variable west_strip 4.0
  variable partition_gap 2.0
  variable pin_halo 3.0
  variable halo 0.5
  variable port_strip 2.0
  variable site_width 0.054
  variable row_height 0.270
}
if {[info exists ::env(TOP_PARTITION_CHANNEL)]} {
  set ::plan::partition_channel $::env(TOP_PARTITION_CHANNEL)
}
# A variant may trim the pin halos.
if {[info exists ::env(TOP_PIN_HALO)]} {
  set ::plan::pin_halo $::env(TOP_PIN_HALO)
}

# SUPPLY STRAPS OF THE STANDARD-CELL GRID
# M6 and M7 as {width spacing pitch offset} in um, the offset from the core's edge; the grid (pdn.tcl) and the
# monitor's corridor, which must lie between them, read them here.
namespace eval ::plan {
  variable straps [dict create \
    M6 [list 0.288 0.096 [expr {20 * 0.270}] 0.513] \
    M7 [list 0.544 0.2 10.8 2.0]]
}

proc ::to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::from_dbu {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::snap_site {x} {
  return [expr {round($x / $::plan::site_width) * $::plan::site_width}]
}

proc ::snap_row {y} {
  return [expr {round($y / $::plan::row_height) * $::plan::row_height}]
}

proc ::snap_row_up {y} {
  return [expr {ceil($y / $::plan::row_height - 1e-6) * $::plan::row_height}]
}

proc ::snap_row_down {y} {
  return [expr {floor($y / $::plan::row_height + 1e-6) * $::plan::row_height}]
}

proc ::keepout_box {block} {
  set die [$block getDieArea]
  lassign $::plan::keepout_centre share_x share_y
  set centre_x [expr {[from_dbu [$die xMin]] + $share_x * [from_dbu [$die dx]]}]
  set centre_y [expr {[from_dbu [$die yMin]] + $share_y * [from_dbu [$die dy]]}]
  set half [expr {$::plan::keepout_size / 2}]
  return [lmap value [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]] {expr {round($value * 1000) / 1000.0}}]
}

# Instances of one master whose names carry a number, as {number instance ...} in ascending number.
proc ::instances_by_number {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [string map {\\ ""} [$inst getName]] -> number]} {
      error "floorplan: $master_name instance [$inst getName] does not match $pattern"
    }
    lappend found [list $number $inst]
  }
  if {[llength $found] == 0} {
    error "floorplan: no instance of $master_name"
  }
  return [concat {*}[lsort -integer -index 0 $found]]
}

proc ::box_of {inst} {
  set box [$inst getBBox]
  return [list [from_dbu [$box xMin]] [from_dbu [$box yMin]] [from_dbu [$box xMax]] [from_dbu [$box yMax]]]
}

# The register files have their pins on the west edge of the master: R0 faces them west, MY east.
proc ::pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  return none
}

proc ::halo_box {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set west $::plan::halo
  set east $::plan::halo
  if {[pin_side $inst] eq "west"} {
    set west $::plan::pin_halo
  } else {
    set east $::plan::pin_halo
  }
  return [list [expr {$x0 - $west}] [expr {$y0 - $::plan::halo}] [expr {$x1 + $east}] [expr {$y1 + $::plan::halo}]]
}

proc ::pin_halo_box {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[pin_side $inst] eq "west"} {
    return [list [expr {$x0 - $::plan::pin_halo}] $y0 $x0 $y1]
  }
  return [list $x1 $y0 [expr {$x1 + $::plan::pin_halo}] $y1]
}
