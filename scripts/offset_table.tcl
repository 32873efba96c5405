source [file join [file dirname [info script]] .. flow lodm_top clock_offsets.tcl]

# ROUTED TOP
# Both corners with the extracted wires, the tree propagated and the port budgets at the mean arrival.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# PORT REGISTERS AND SYNCHRONIZERS
# A port register launches to an output port or captures from an input port through logic alone. A
# synchronizer is any flop under an instance that the synthesis list names, or whose name marks it as one.
set port_registers [dict create]
foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}
set sync_prefixes {}
if {[info exists ::env(SYNC_FILE)] && $::env(SYNC_FILE) ne ""} {
  set channel [open $::env(SYNC_FILE) r]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend sync_prefixes [string trim $line]
    }
  }
  close $channel
}
proc synchronizer {name prefixes} {
  if {[regexp {(^|\.)u_(reset_)?sync_} $name]} {
    return 1
  }
  foreach prefix $prefixes {
    if {[string first $prefix. $name] == 0} {
      return 1
    }
  }
  return 0
}

# TABLE
# Latency at a pin against the mean register arrival of clk_core at the same corner. The intent holds at SS;
# at FF it is scaled by the ratio of the mean arrivals, and both corners are held to the same tolerance.
set limit 120.0
set tolerance 20.0
set faults {}
set sinks [offset_sinks $::env(OFFSETS)]
set means [dict create]
foreach scene {slow fast} {
  dict set means $scene [mean_of [dict values [domain_latencies clk_core $scene]]]
}
set lines {}
# In the low-power derivative every register-file pin must hang on its clock gate.
set gated_files [expr {[info exists ::env(TOP_REGISTER_FILE_GATES)] && $::env(TOP_REGISTER_FILE_GATES)}]
set gate_of [dict create]
set slew_of [dict create]
set slew_limit [expr {[info exists ::env(OFFSET_SLEW_LIMIT_PS)] ? $::env(OFFSET_SLEW_LIMIT_PS) : 60.0}]
# The intent holds at SS. At FF the tree is faster by the ratio of the mean arrivals, and so is the intent.
set ff_scale [expr {[dict get $means fast] / [dict get $means slow]}]
lappend lines [format "mean register arrival of clk_core: %.1f ps at SS, %.1f ps at FF; FF intent = SS intent x %.3f" \
  [dict get $means slow] [dict get $means fast] $ff_scale]
lappend lines "offsets in ps against the mean; latency_* is the achieved latency from the clock port"
lappend lines [format "%-40s %7s %8s %6s %9s %11s %8s %10s %10s" sink intent achieved error intent_ff achieved_ff \
  error_ff latency_ss latency_ff]
dict for {name intent} $sinks {
  set pin [get_pins $name]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set slow [pin_latency $pin clk_core slow]
  set fast [pin_latency $pin clk_core fast]
  if {$slow eq "" || $fast eq ""} {
    lappend faults "$name: clk_core does not reach it"
    lappend lines [format "%-40s %7.1f %8s" $name $intent "none"]
    continue
  }
  set achieved [expr {$slow - [dict get $means slow]}]
  set error [expr {$achieved - $intent}]
  set intent_ff [expr {$intent * $ff_scale}]
  set achieved_ff [expr {$fast - [dict get $means fast]}]
  set error_ff [expr {$achieved_ff - $intent_ff}]
  lappend lines [format "%-40s %7.1f %8.1f %6.1f %9.1f %11.1f %8.1f %10.1f %10.1f" $name $intent $achieved $error \
    $intent_ff $achieved_ff $error_ff $slow $fast]
  if {abs($error_ff) > $tolerance} {
    lappend faults [format "%s: achieved %.1f ps at FF is off its intent %.1f ps by more than %.0f ps" \
      $name $achieved_ff $intent_ff $tolerance]
  }
  if {abs($intent) > $limit} {
    lappend faults [format "%s: intent %.1f ps is outside +-%.0f ps" $name $intent $limit]
  }
  if {abs($achieved) > $limit} {
    lappend faults [format "%s: achieved %.1f ps is outside +-%.0f ps" $name $achieved $limit]
  }
  if {abs($error) > $tolerance} {
    lappend faults [format "%s: achieved %.1f ps is off its intent %.1f ps by more than %.0f ps" \
      $name $achieved $intent $tolerance]
  }
  if {[dict exists $port_registers $cell]} {
    lappend faults "$name: offset on a port register"
  }
  # The clock slew limit holds at the typical corner; the pins behind the gates are held to it at SS.
  set slew [get_property $pin slew_max]
  dict set slew_of $name $slew
  if {$slew > $slew_limit} {
    lappend faults [format "%s: clock slew %.1f ps at SS over %.0f ps" $name $slew $slew_limit]
  }
  if {$gated_files} {
    set gate [register_file_gate [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      lappend faults "$name: not behind a clock gate"
    } else {
      dict set gate_of $name [$gate getName]
    }
  }
  if {[synchronizer $cell $sync_prefixes]} {
    lappend faults "$name: offset on a synchronizer"
  }
}

# REASONS
# Each offset sink with the path class that set its offset; a sink with no reason is a fault.
set reasons {}
if {![info exists ::env(REASONS)] || ![file readable $::env(REASONS)]} {
  lappend faults "no reason file: [expr {[info exists ::env(REASONS)] ? $::env(REASONS) : {REASONS unset}}]"
} else {
  set channel [open $::env(REASONS) r]
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(.+)$} $line -> pattern class text]} {
      lappend faults "reason line is not a pattern, a class and a reason: $line"
      continue
    }
    lappend reasons [list $pattern $class $text]
  }
  close $channel
}
set table_lines [lrange $lines 0 2]
set index 3
lset table_lines end "[lindex $table_lines end]  slew_ss  class[expr {$gated_files ? {  gate} : {}}]"
dict for {name intent} $sinks {
  set line [lindex $lines $index]
  incr index
  set class ""
  foreach reason $reasons {
    lassign $reason pattern reason_class text
    if {[string match $pattern $name]} {
      set class $reason_class
      break
    }
  }
  if {$class eq ""} {
    lappend faults "$name: no reason for its offset"
    set class none
  }
  set slew [expr {[dict exists $slew_of $name] ? [format %.1f [dict get $slew_of $name]] : {-}}]
  if {$gated_files} {
    lappend table_lines "$line  $slew  $class  [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : {no gate}}]"
  } else {
    lappend table_lines "$line  $slew  $class"
  }
}
set lines $table_lines

# SINKS AT THE MEAN
# Every register clock pin that the list does not name stays at the mean of its domain. The register files'
# pins are the ones listed above; the partitions' registers sit behind their views and have no offset list.
lappend lines ""
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set at_mean 0
  set offset 0
  foreach pin [domain_register_pins $clock] {
    set name [get_full_name $pin]
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[dict exists $sinks $name] && [dict get $sinks $name] != 0} {
      incr offset
    } else {
      incr at_mean
    }
  }
  lappend lines [format "%-8s %6d register clock pins of the top at the mean, %d offset" $clock $at_mean $offset]
}
lappend lines "partitions: no offset list; their registers, every clk_slN register among them, stay at the mean of their own tree"
set offset_pins 0
dict for {name intent} $sinks {
  if {$intent != 0} {
    incr offset_pins
  }
}
lappend lines [format "register files: %d clock pins listed above, %d of them offset" [dict size $sinks] $offset_pins]
foreach reason $reasons {
  lassign $reason pattern class text
  lappend lines "why $pattern ($class): $text"
}

set channel [open $::env(TABLE) w]
puts $channel [join $lines \n]
foreach fault $faults {
  puts $channel "FAULT $fault"
}
close $channel
puts [join $lines \n]
foreach fault $faults {
  puts "offset table: FAULT $fault"
}
if {[llength $faults] > 0} {
  puts "offset table: [llength $faults] faults in [dict size $sinks] sinks"
  exit 1
}
puts "offset table: [dict size $sinks] sinks, all within $tolerance ps of their intent[expr {$gated_files ? {, each behind its clock gate} : {}}]"
