set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) flat_timing_${mode}_$corner.txt]
file delete -force $report
set report_channel [open $report w]

proc fail {text} {
  puts "flat_timing: FAIL $::mode $::corner: $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

# SLACK BY CAPTURING CLOCK
# Worst slack and failing endpoints of every path group that a clock captures, at this corner.
proc clock_slack {clock path_delay} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format end -digits 1
  report_checks -path_delay $path_delay -to [get_clocks $clock] -group_path_count 1 -format end -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  set failing [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      dict set failing $pin 1
    }
  }
  return [list $worst [dict size $failing]]
}

set failed 0
set reported 0
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach {check path_delay} {setup max hold min} {
    lassign [clock_slack $clock $path_delay] worst failing
    if {$worst eq ""} {
      puts $report_channel "NOTE $check $clock: no path captured by this clock"
      continue
    }
    incr reported
    puts $report_channel "FIGURE ${check}_slack_ps_$clock $worst"
    puts $report_channel "FIGURE ${check}_failing_endpoints_$clock $failing"
    puts "flat_timing: $mode $corner $check $clock worst $worst ps, $failing failing endpoints"
    if {$worst < 0} {
      incr failed
      puts $report_channel "MISS $check $clock: worst slack $worst ps, $failing endpoints"
      puts "flat_timing: MISS $check $clock: worst slack $worst ps, $failing endpoints"
    }
  }
}
if {$reported == 0} {
  fail "no path was timed"
}

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
set paths [sta::redirect_string_end]
set channel [open [file join $::env(REPORT_DIR) flat_timing_${mode}_${corner}_paths.rpt] w]
puts $channel $paths
close $channel

if {$without_parasitics} {
  puts $report_channel "FAIL no parasitics were read, so these figures are no sign-off figures"
  close $report_channel
  puts "flat_timing: FAIL $mode $corner, timed without parasitics"
  exit 1
}
close $report_channel
if {$failed > 0} {
  puts "flat_timing: FAIL $mode $corner, $failed clock checks with negative slack, see $report"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
