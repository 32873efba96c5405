# expect: chain 1 forks or stops
set block [ord::get_db_block]
set channel [open $::env(CHAIN_FILE) r]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -regexp $lines {^chain 1 }]
set name [string trim [lindex $lines [expr {$start + 5}]]]
[[$block findInst $name] findITerm SI] disconnect
