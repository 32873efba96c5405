# SETUP BY CLOCK
# Worst slack, total negative slack and failing endpoints of each capturing clock, then its worst paths.

proc ::clock_setup_summary {clock {from ""}} {
  set launch {}
  if {$from ne ""} {
    set launch [list -from [get_clocks $from]]
  }
  sta::redirect_string_begin
  report_checks -path_delay max {*}$launch -to [get_clocks $clock] -group_path_count 100000 -format end -digits 1
  set report [sta::redirect_string_end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# The second line of each clock counts only paths that it launches too, so crossings show apart.
proc ::report_setup_by_clock {file} {
  set channel [open $file w]
  puts $channel [format "%-12s %-14s %10s %12s %8s" clock launched_by wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach from [list "" $name] {
      lassign [clock_setup_summary $name $from] worst total failing
      set launch [expr {$from eq "" ? "any" : $from}]
      puts $channel [format "%-12s %-14s %10s %12.1f %8d" $name $launch $worst $total $failing]
      puts [format "timing: %s from %s: setup WNS %s ps, TNS %.1f ps, %d failing endpoints" \
        $name $launch $worst $total $failing]
    }
  }
  puts $channel ""
  close $channel
  foreach clock [all_clocks] {
    sta::redirect_file_append_begin $file
    report_checks -path_delay max -to [get_clocks [get_name $clock]] -group_path_count 3 -slack_max 0 \
      -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -from [get_clocks [get_name $clock]] -to [get_clocks [get_name $clock]] \
      -group_path_count 3 -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}
