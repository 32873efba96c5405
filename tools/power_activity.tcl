# Activity of the routed netlists in the locked bench, as SAIF of the design under the bench.
set out_dir $::env(OUT_DIR)
set span $::env(SPAN)
file mkdir $out_dir
set saif [file join $out_dir activity.saif]
set log [file join $out_dir sim.log]
set status [file join $out_dir sim.status]
set figures [file join $out_dir figures.txt]
foreach file [list $saif $status $figures] {
  file delete -force $file
}

proc fail {text} {
  puts "power_activity: FAIL $::span: $text"
  exit 1
}

proc read_file {file what} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no $what: $file"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# CLOCK GATE MODELS
# The cell models made from Liberty leave out the integrated clock gates, so each one that the netlists use
# gets its latch and AND here.
set gates {}
foreach file $::env(NETLISTS) {
  foreach gate [regexp -all -inline {\mICG\w+_ASAP7_75t_\w+} [read_file $file netlist]] {
    if {$gate ni $gates} {
      lappend gates $gate
    }
  }
}
set gate_models [file join $out_dir clock_gates.v]
set channel [open $gate_models w]
foreach gate [lsort $gates] {
  puts $channel "module $gate (output GCLK, input ENA, input SE, input CLK);"
  puts $channel "  reg enable;"
  puts $channel "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
  puts $channel "  assign GCLK = CLK & enable;"
  puts $channel "endmodule"
}
close $channel

# SOURCES
# Cell and memory models first, then the partition and top netlists, then the bench as it stands.
set list_file [file join $out_dir files.f]
set channel [open $list_file w]
foreach file [concat $::env(CELL_MODELS) [list $gate_models] $::env(MACRO_MODELS) $::env(NETLISTS) $::env(BENCH_FILES)] {
  read_file $file source
  puts $channel [file normalize $file]
}
close $channel

# SPAN
# The whole run from time zero, or the bench's traffic window, which the whole run's log gives. The window
# run starts the activity at the window's start and ends the simulation at its end.
set options [list --activity $saif --activity-scope $::env(SCOPE) --status $status --status-ended]
if {$span eq "window"} {
  set whole [read_file $::env(WHOLE_FIGURES) "figures of the whole run"]
  if {![regexp -line {^FIGURE measure_from_ns (\d+)$} $whole -> from_ns] ||
      ![regexp -line {^FIGURE measure_to_ns (\d+)$} $whole -> to_ns]} {
    fail "$::env(WHOLE_FIGURES) gives no traffic window"
  }
  lappend options --activity-from [expr {$from_ns * 1000}] -timeout [expr {$to_ns * 1000}]
} elseif {$span ne "whole"} {
  fail "unknown span $span"
}

# RUN
set command [concat $::env(SIM) [list -f $list_file --top $::env(BENCH_TOP)] $::env(PLUSARGS) $options]
set start [clock seconds]
set code [catch {exec {*}$command > $log 2>@1} message]
set seconds [expr {[clock seconds] - $start}]
set text [read_file $log "simulation log"]
set ended [read_file $status "simulation status"]
set activity [read_file $saif "activity file"]
if {![regexp {\(TIMESCALE 1 ps\)} $activity] || ![regexp {\(DURATION (\d+)\)} $activity -> duration_ps]} {
  fail "$saif gives no duration in ps"
}
if {[regexp -line {^.*(BENCH FAIL|\$error|Assertion failed).*$} $text line]} {
  fail "the bench failed: $line"
}

# CHECK THE END
# The whole run must end at the bench's finish after its pass line; the window run at its timeout, with the
# activity covering exactly the window.
set channel [open $figures w]
if {$span eq "whole"} {
  if {$code != 0 || ![regexp -line {^finish (\d+)$} $ended -> end_ps]} {
    fail "the run did not end at the bench's finish (exit $message, status [string map {\n { }} $ended])"
  }
  if {![regexp -line {^BENCH PASS} $text]} {
    fail "the bench printed no pass line"
  }
  foreach {name} {measure_from_ns measure_to_ns out_gbps cycles} {
    if {![regexp -line "^FIGURE $name (\\S+)\$" $text -> value]} {
      fail "the bench printed no FIGURE $name"
    }
    puts $channel "FIGURE $name $value"
  }
  set from_ps 0
} else {
  if {![regexp -line {^timeout (\d+)$} $ended -> end_ps] || $end_ps != $to_ns * 1000} {
    fail "the run did not end at the window's end of $to_ns ns (status [string map {\n { }} $ended])"
  }
  set from_ps [expr {$from_ns * 1000}]
}
if {$duration_ps != $end_ps - $from_ps} {
  fail "the activity covers $duration_ps ps, and the span [expr {$end_ps - $from_ps}] ps"
}
# Nets with unknown time, which the activity file counts apart and the timer reads as no activity.
set unknown_nets [regexp -all {\(TX [1-9]} $activity]
set nets [regexp -all {\(TX } $activity]
puts $channel "FIGURE activity_from_ns [expr {$from_ps / 1000.0}]"
puts $channel "FIGURE activity_to_ns [expr {$end_ps / 1000.0}]"
puts $channel "FIGURE nets $nets"
puts $channel "FIGURE nets_with_unknown_time $unknown_nets"
puts $channel "FIGURE simulation_s $seconds"
close $channel
puts "power_activity: $span from [expr {$from_ps / 1000.0}] to [expr {$end_ps / 1000.0}] ns in $seconds s, $saif"
