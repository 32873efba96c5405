package require json

set out_dir $::env(OUT_DIR)
file mkdir $out_dir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) four_state_lodm_top.txt]
file delete -force $report
set report_channel [open $report w]

proc fail {text} {
  puts "four_state: FAIL $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}

# FILES
if {![file exists $::env(DESIGN)]} {
  fail "no design description $::env(DESIGN)"
}
set channel [open $::env(DESIGN) r]
set design [json::json2dict [read $channel]]
close $channel
set files [dict get $design files]
if {[llength $files] == 0} {
  fail "$::env(DESIGN) lists no RTL"
}
set bench [file join [file dirname [info script]] four_state_tb.sv]

if {[info exists ::env(RTL_PATCH)] && $::env(RTL_PATCH) ne ""} {
  set copy [file join $out_dir source]
  file delete -force $copy
  file mkdir $copy
  foreach file $files {
    file mkdir [file join $copy [file dirname $file]]
    file copy $file [file join $copy $file]
  }
  if {[catch {exec patch -p1 -d $copy -i [file normalize $::env(RTL_PATCH)]} message]} {
    fail "the patch $::env(RTL_PATCH) does not apply: $message"
  }
  set files [lmap file $files {file join $copy $file}]
}

# A derivative's defines from its design file, as the sign-off command reads them.
set defines {}
if {[dict exists $design defines]} {
  set defines [lmap define [dict get $design defines] {string cat +define+ $define}]
}

set list [file join $out_dir files.f]
set channel [open $list w]
puts $channel [join [concat $defines $files $::env(MACRO_MODELS) [list $bench]] \n]
close $channel

# SIMULATION
set log [file join $out_dir sim.log]
if {[catch {exec {*}$::env(SIM_CMD) -f $list > $log 2>@1} message]} {
  fail "the simulation did not run to its end: $message (see $log)"
}
set channel [open $log r]
set text [read $channel]
close $channel

# VERDICT
if {![regexp -line {^FOUR_STATE samples (\d+) unknown (\d+) bank_writes (\d+)$} $text -> samples unknown writes]} {
  fail "the bench printed no result (see $log)"
}
if {$samples == 0 || $writes == 0} {
  fail "the run checked $samples samples with $writes bank writes, so it did not exercise the design (see $log)"
}
foreach {line name count} [regexp -all -inline -line {^FOUR_STATE unknown samples of (\S+): (\d+)$} $text] {
  puts $report_channel "UNKNOWN $name in $count samples"
  puts "four_state: UNKNOWN $name in $count samples"
}
puts $report_channel "FIGURE control_samples $samples"
puts $report_channel "FIGURE unknown_control_samples $unknown"
puts $report_channel "FIGURE bank_writes_seen $writes"
if {$unknown > 0 || ![regexp -line {^FOUR_STATE PASS$} $text]} {
  regexp -line {^FOUR_STATE first unknown: (.*)$} $text -> first
  puts $report_channel "MISS first unknown control output after reset: $first"
  close $report_channel
  puts "four_state: FAIL first unknown control output after reset: $first, $unknown of $samples samples unknown"
  exit 1
}
close $report_channel
puts "four_state: PASS $samples samples of control outputs known after reset"
