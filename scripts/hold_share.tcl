set level $::env(LEVEL)
set limit $::env(LIMIT_PCT)
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) hold_share_$level.txt]
file delete -force $report
set report_channel [open $report w]

proc fail {text} {
  puts "hold_share: FAIL $::level: $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}

source [file join [file dirname [info script]] layout_load.tcl]

# HOLD BUFFERS
# Hold repair names every buffer that it inserts holdN. Standard-cell area is the level's own cells,
# without taps, fillers, decaps, macros and partitions.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind_of $master] ne "cell"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [area_of $master]}]
  }
}
if {$cells == 0} {
  fail "$layout has no standard cell"
}
set share [expr {100.0 * $hold_area / $cell_area}]

puts $report_channel [format "FIGURE hold_buffer_pct %.2f" $share]
puts $report_channel "FIGURE hold_buffers $hold_cells"
puts $report_channel [format "FIGURE hold_buffer_area_um2 %.1f" $hold_area]
puts $report_channel [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts $report_channel "NOTE read $layout"
set text [format "%s: %d hold buffers, %.1f of %.1f um2, %.2f%% against %s%%" $level $hold_cells $hold_area \
  $cell_area $share $limit]
if {$share > $limit} {
  puts $report_channel "MISS $text"
  close $report_channel
  puts "hold_share: FAIL $text"
  exit 1
}
close $report_channel
puts "hold_share: PASS $text"
