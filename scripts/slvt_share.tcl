set level $::env(LEVEL)
set limit $::env(LIMIT_PCT)
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) slvt_share_$level.txt]
file delete -force $report
set report_channel [open $report w]

proc fail {text} {
  puts "slvt_share: FAIL $::level: $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}

source [file join [file dirname [info script]] layout_load.tcl]

# CELLS BY FLAVOUR
# The flavour is the suffix of the kit's cell names. Taps, fillers and decaps are no logic and are left out.
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind_of $master] ne "cell"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "cell [$inst getName] of [$master getName] has no flavour"
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
  fail "$layout has no standard cell"
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]

puts $report_channel [format "FIGURE slvt_cell_pct %.2f" $share]
dict for {flavour count} $flavours {
  puts $report_channel "FIGURE cells_$flavour $count"
}
puts $report_channel "NOTE read $layout"
set text [format "%s: %d of %d cells SLVT, %.2f%% against %s%%" $level [dict get $flavours SL] $cells $share $limit]
if {$share > $limit} {
  puts $report_channel "MISS $text"
  close $report_channel
  puts "slvt_share: FAIL $text"
  exit 1
}
close $report_channel
puts "slvt_share: PASS $text"
