file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) clock_skew_lodm_top.txt]
file delete -force $report
set report_channel [open $report w]

proc fail {text} {
  puts "clock_skew: FAIL $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

# SCHEDULED OFFSETS
# Each line of the offset list is a pin pattern and its intended latency against the mean register arrival
# of its clock, in ps; # starts a comment.
if {![file exists $::env(OFFSETS)]} {
  fail "no offset list $::env(OFFSETS)"
}
set offsets [dict create]
set channel [open $::env(OFFSETS) r]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    fail "line $number of $::env(OFFSETS) is no pin pattern and offset: $line"
  }
  set pins [get_pins -quiet [lindex $line 0]]
  if {[llength $pins] == 0} {
    fail "offset pattern [lindex $line 0] matches no pin"
  }
  foreach pin $pins {
    dict set offsets [get_full_name $pin] [lindex $line 1]
  }
}
close $channel

# SINKS BY DOMAIN
# Every register and register-file clock pin that the clock reaches, flat across the partitions; clock gates
# are no sinks. Insertion is the late arrival with the derates. Skew is the spread of each sink's latency,
# midway between its early and late arrival, less its scheduled offset.
set limits [dict create clk_core $::env(CORE_INSERTION_PS)]
foreach number {0 1 2 3} {
  dict set limits clk_sl$number $::env(SLICE_INSERTION_PS)
}
set skew_limit $::env(SKEW_PS)
set misses 0
set offset_seen [dict create]
dict for {clock insertion_limit} $limits {
  set sinks 0
  set latest ""
  set latest_pin ""
  set net_values {}
  set offset_sinks 0
  set registers {}
  set no_arrival 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter {is_clock == 1}] {
      if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        incr no_arrival
        continue
      }
      incr sinks
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      set latency [expr {($early + $late) / 2.0}]
      if {[dict exists $offsets [get_full_name $pin]]} {
        dict set offset_seen [get_full_name $pin] 1
        lappend net_values [list $latency [dict get $offsets [get_full_name $pin]] [get_full_name $pin]]
        incr offset_sinks
      } else {
        lappend net_values [list $latency 0.0 [get_full_name $pin]]
        lappend registers $latency
      }
    }
  }

  if {$sinks == 0} {
    fail "no sink of $clock has an arrival"
  }

  # The offsets count against the mean arrival of the sinks that have none.
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set spread [lsort -real -index 0 [lmap value $net_values {
    lassign $value latency offset pin
    list [expr {$latency - $mean - $offset}] $pin
  }]]
  set skew [expr {[lindex $spread end 0] - [lindex $spread 0 0]}]

  puts $report_channel [format "FIGURE insertion_ps_%s %.1f" $clock $latest]
  puts $report_channel [format "FIGURE skew_ps_%s %.1f" $clock $skew]
  puts $report_channel "FIGURE sinks_$clock $sinks"
  puts $report_channel "FIGURE offset_sinks_$clock $offset_sinks"
  puts $report_channel "FIGURE clock_pins_without_arrival_$clock $no_arrival"
  puts $report_channel [format "NOTE %s latest sink %s; earliest net of offset %s (%.1f), latest %s (%.1f)" \
    $clock $latest_pin [lindex $spread 0 1] [lindex $spread 0 0] [lindex $spread end 1] [lindex $spread end 0]]
  set text [format "%s: %d sinks, insertion %.1f ps against %s, skew net of offsets %.1f ps against %s" \
    $clock $sinks $latest $insertion_limit $skew $skew_limit]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    incr misses
    puts $report_channel "MISS $text"
    puts "clock_skew: MISS $text"
  } else {
    puts "clock_skew: $text"
  }
}

# Every offset sink must be reached by its clock.
foreach pin [dict keys $offsets] {
  if {![dict exists $offset_seen $pin]} {
    incr misses
    puts $report_channel "MISS offset sink $pin has no clock arrival"
    puts "clock_skew: MISS offset sink $pin has no clock arrival"
  }
}

if {$without_parasitics} {
  puts $report_channel "FAIL no parasitics were read, so these figures are no sign-off figures"
  close $report_channel
  puts "clock_skew: FAIL timed without parasitics"
  exit 1
}
close $report_channel
if {$misses > 0} {
  puts "clock_skew: FAIL $misses domains miss their limits, see $report"
  exit 1
}
puts "clock_skew: PASS"
