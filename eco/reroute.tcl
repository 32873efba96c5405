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
# The released length of each net bounds its new route. The scratch session has no constraints, so the
# router cannot tell a clock net from a signal: the clock nets are named to it, to stay on the upper layers
# that the released tree used.
set ::eco_lengths [dict create]
set ::eco_clock_nets {}
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set ::eco_lengths $name [$wire getLength]
    odb::dbWire_destroy $wire
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend ::eco_clock_nets $name
  }
}
set ::eco_dbu [$tech getDbUnitsPerMicron]
puts "eco: [llength $::eco_clock_nets] clock nets among them"

# The released layers: signals on M2 to M7, clocks on M4 to M7, and the clock nets here on M6 and M7.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::eco_clock_layers $::env(ECO_CLOCK_LAYERS)
source $::env(ECO_ROUTE_TCL)

# LENGTHS
# A net sent the long way round would pass the routing checks and only show in timing, so the stage stops
# when a net grows by more than a quarter of its released length and 10 um.
set longest 0
set report [open $::env(OUT_LENGTHS) w]
puts $report [format "%-40s %10s %10s %8s" net released_um eco_um change_um]
foreach name $names {
  set released [expr {[dict get $::eco_lengths $name] / double($::eco_dbu)}]
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco: net $name has no wire after routing"
  }
  set routed [expr {[$wire getLength] / double($::eco_dbu)}]
  set change [expr {$routed - $released}]
  puts $report [format "%-40s %10.1f %10.1f %+8.1f" $name $released $routed $change]
  if {$change > 10.0 && $change > 0.25 * $released} {
    incr longest
    puts "eco: net $name grew from [format %.1f $released] to [format %.1f $routed] um"
  }
}
close $report
if {$longest > 0} {
  error "eco: $longest nets routed the long way round, see $::env(OUT_LENGTHS)"
}
write_def $::env(OUT_DEF)
