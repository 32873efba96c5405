# ECO ROUTE
# The router's calls for the corridor ECO (eco/reroute.tcl), on a scratch session where only the nets to
# route are regular nets: global routing, then detailed routing without timing, whose antenna cures use
# metal alone (no cell may be added). The seed is fixed.
global_route -verbose
detailed_route -no_timing -bridge_antennas -or_seed 0 -output_drc $::env(OUT_DRC)

# VIOLATIONS LEFT
# Read from the router's report. One between a held net and a corridor obstruction alone is the
# obstruction's own (its end or corner, which no wire of the chip needs to match) and is listed; any other,
# and any that names a routed net, stops the stage.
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
  set held_only [expr {[string match *obstruction:* $entry] && [llength $nets] == 1}]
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
