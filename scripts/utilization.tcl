set level $::env(LEVEL)
set stage $::env(STAGE)
set target $::env(TARGET_PCT)
set low [expr {$target - $::env(BELOW_PCT)}]
set high [expr {$target + $::env(ABOVE_PCT)}]
file mkdir $::env(REPORT_DIR)

# The placed layout is judged against the window and starts the report; the final one is added to it.
set report [file join $::env(REPORT_DIR) utilization_$level.txt]
if {$stage eq "placed"} {
  file delete -force $report
  set report_channel [open $report w]
} else {
  set report_channel [open $report a]
}

proc fail {text} {
  puts "utilization: FAIL $::level $::stage: $text"
  puts $::report_channel "FAIL $::stage: $text"
  close $::report_channel
  exit 1
}

source [file join [file dirname [info script]] layout_load.tcl]

# USED AREA
# Standard cells with the taps, and at the top the register files; fillers and decaps only fill what is left.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [kind_of $master] {
    partition {
      lappend partitions $inst
    }
    physical {
      if {[string match TAPCELL* [$master getName]]} {
        set used [expr {$used + [area_of $master]}]
      }
    }
    default {
      set used [expr {$used + [area_of $master]}]
    }
  }
}
if {$used == 0.0} {
  fail "$layout has no cell"
}

# AREA OF THE LEVEL
# The top's own area is its core less the partition footprints and the channels between neighbouring
# partitions of the column.
set own_area $core_area
set boxes {}
foreach inst $partitions {
  set box [$inst getBBox]
  set own_area [expr {$own_area - double([$box dx]) * [$box dy] / $dbu / $dbu}]
  lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set boxes [lsort -integer -index 0 $boxes]
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] lower_y0 lower_y1
  lassign [lindex $boxes $i] upper_y0 upper_y1 x0 x1
  set own_area [expr {$own_area - double($upper_y0 - $lower_y1) * ($x1 - $x0) / $dbu / $dbu}]
}
if {$level eq "lodm_top" && [llength $partitions] != 4} {
  fail "the top holds [llength $partitions] partitions, not 4"
}
set utilization [expr {100.0 * $used / $own_area}]

set figure [expr {$stage eq "placed" ? "utilization_placed_pct" : "utilization_pct"}]
puts $report_channel [format "FIGURE %s %.2f" $figure $utilization]
puts $report_channel [format "FIGURE used_area_%s_um2 %.1f" $stage $used]
puts $report_channel [format "FIGURE own_core_area_um2 %.1f" $own_area]
puts $report_channel "NOTE $stage: read $layout"
set text [format "%s %s: %.2f%% of %.1f um2, start value %s%%, window %s%% to %s%%" $level $stage $utilization \
  $own_area $target $low $high]
set outside [expr {$utilization < $low || $utilization > $high}]
if {$outside && $stage eq "placed"} {
  puts $report_channel "MISS $text"
  close $report_channel
  puts "utilization: FAIL $text"
  exit 1
}
if {$outside} {
  puts $report_channel "NOTE $text, outside the window, which judges the placed layout only"
}
close $report_channel
puts "utilization: [expr {$stage eq "placed" ? "PASS" : "REPORT"}] $text"
