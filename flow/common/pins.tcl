# PIN SIDES
# PIN_SIDES holds one rule per edge, such as left=in_*,clk_sl. Ports are found by their names.
foreach rule $::env(PIN_SIDES) {
  lassign [split $rule =] edge patterns
  set names {}
  foreach pattern [split $patterns ,] {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {[llength $names] == 0} {
    continue
  }
  puts "pins: [llength $names] on the $edge edge"
  set_io_pin_constraint -region $edge:* -pin_names $names
}
