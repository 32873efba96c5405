# CORRIDOR REROUTE
# A scratch session on the released top's DEF. Every net that keeps its wires is made special, its wires
# and vias turned into special shapes, so that the router sees them as fixed and moves none of them. The
# corridor's tracks become routing obstructions, and the nets with a shape in the corridor are routed again:
# their wires are removed whole. The routed DEF goes to OUT_DEF; only those nets are taken from it.
source [file join [file dirname [info script]] corridor.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set spec [corridor_read $::env(CORRIDOR)]
set areas [corridor_areas $spec]
set found [corridor_nets [dict get $areas clear]]
set names [lsort [dict keys $found]]
puts "eco: [llength $names] nets with a shape in the corridor"
set handle [open $::env(OUT_NETS) w]
puts $handle [join $names \n]
close $handle

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $found [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] vx vy
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $vx $vy NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# CORRIDOR OBSTRUCTIONS AND THE NETS TO ROUTE
foreach area [dict get $areas wires] {
  lassign $area layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The released layers: signals on M2 to M7, clocks on M4 to M7.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(ECO_ROUTE_TCL)
write_def $::env(OUT_DEF)
