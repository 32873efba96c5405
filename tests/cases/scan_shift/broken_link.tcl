# expect: FAIL chain 0:
# The scan input of the tenth flop of chain 0 is tied low in the netlist, so nothing passes that link.
set flop [lindex [dict get $chains 0 flops] 9]
set start [string first "\\$flop " $top_text]
if {$start < 0} {
  error "case: no instance $flop in the netlist"
}
set pin [string first ".SI(" $top_text $start]
set end [string first ")" $top_text $pin]
set top_text [string replace $top_text $pin $end ".SI(1'b0)"]
