# PIN SIDES
# Each slice's input, clock and reset on the west edge beside its partition, fabric port p in the p-th
# quarter of the east edge from the north, APB, clocks and the core and APB resets on the north edge, scan
# on the south edge. Partitions are found by name, so the pins follow the floorplan.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc constrain_pins {region patterns} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  puts "pins: [llength $names] at $region"
  set_io_pin_constraint -region $region -pin_names $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lodm_slice"} {
    continue
  }
  regexp {u_slice(\d+)$} [$inst getName] -> slice
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  constrain_pins [format "left:%.3f-%.3f" $y0 $y1] [list sl${slice}_* clk_sl$slice rst_sl${slice}_n]
}

set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]
foreach port {0 1 2 3} {
  set y1 [expr {$height * (4 - $port) / 4}]
  set y0 [expr {$height * (3 - $port) / 4}]
  constrain_pins [format "right:%.3f-%.3f" $y0 $y1] [list fp${port}_*]
}

# Where the partition column stands nearly as tall as the core, a variant's plan puts the north edge's pins
# east of the column, so that none stands over a partition.
if {[info exists ::env(TOP_NORTH_PINS)] && $::env(TOP_NORTH_PINS) eq "east_of_column"} {
  set column_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lodm_slice"} {
      set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
  }
  set width [expr {double([$die dx]) / $dbu}]
  constrain_pins [format "top:%.3f-%.3f" [expr {double($column_east) / $dbu + 2.0}] [expr {$width - 2.0}]] \
    {apb_* clk_core clk_apb rst_core_n rst_apb_n}
} else {
  constrain_pins top:* {apb_* clk_core clk_apb rst_core_n rst_apb_n}
}
constrain_pins bottom:* {scan_*}
