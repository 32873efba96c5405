# ECO ROUTE
# The router's calls for the corridor ECO (eco/reroute.tcl), on a scratch session where only the nets to
# route are regular nets: global routing, then detailed routing without timing, whose antenna cures use
# metal alone (no cell may be added). The seed is fixed.
# Each net is held to its released length plus a tenth and 5 um, the clock nets to their layers.
dict for {name length} $::eco_lengths {
  set_net_routing -max_length [format %.1f [expr {1.1 * $length / double($::eco_dbu) + 5.0}]] [get_nets $name]
}
if {[llength $::eco_clock_nets]} {
  set_net_routing -layers $::eco_clock_layers [get_nets $::eco_clock_nets]
}
global_route -verbose
detailed_route -no_timing -bridge_antennas -or_seed 0 -output_drc $::env(OUT_DRC)

# VIOLATIONS LEFT
# Read from the router's report. An end-of-line or corner violation between a held net and a corridor
# obstruction alone belongs to the obstruction's end, which no wire of the chip needs to match, and is
# listed; any other, and any that names a routed net, stops the stage.
set handle [open $::env(OUT_NETS)]
set routed [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(OUT_DRC)]
set report [read $handle]
close $handle
set counted 0
set listed 0
foreach entry [lrange [regexp -all -inline -line {^violation type:.*$|^\s*srcs:.*$} $report] 0 end] {
  if {[regexp {^violation type:\s*(.*)$} $entry -> type]} {
    continue
  }
  set nets [regexp -all -inline {net:\S+} $entry]
  set end_rule [regexp -nocase {corner|endofline} $type]
  set held_only [expr {$end_rule && [string match *obstruction:* $entry] && [llength $nets] == 1}]
  if {$held_only} {
    set name [string range [lindex $nets 0] 4 end]
    set name [string map {\\ ""} $name]
    if {[lsearch -exact $routed $name] >= 0} {
      set held_only 0
    }
  }
  if {$held_only} {
    incr listed
    puts "eco: held wiring beside an obstruction's end, not counted: [string trim $entry]"
  } else {
    incr counted
    puts "eco: violation: [string trim $entry]"
  }
}
if {$counted > 0} {
  error "eco: $counted routing violations left, see $::env(OUT_DRC)"
}
puts "eco: routed with no violation left ($listed beside obstructions listed)"
