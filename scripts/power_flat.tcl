# Classes of every cell of the flat design, and with an activity file its power per instance.
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc fail {text} {
  puts "power_flat: FAIL $text"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

# NAMES
# A cell inside a partition copy is named by the copy and its path in the partition, whose first level is
# the unit. Cells of a level's own with no hierarchy in their names take the level's name as unit.
proc split_name {name} {
  set name [string map {\\ {}} $name]
  set level lodm_top
  set local $name
  if {[regexp {^(u_slice\d+)/(.*)$} $name -> level local]} {
    set default lodm_slice
  } else {
    set default lodm_top
  }
  set dot [string first . $local]
  if {$dot > 0} {
    set unit [string range $local 0 [expr {$dot - 1}]]
  } else {
    set unit $default
  }
  return [list $level $local $unit]
}

# CLOCK NETWORK
# A cell is in the clock network when one of its outputs carries a clock, as the power report groups it.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}

# REGISTERS BEHIND CLOCK GATES
# Every register reached from a clock gate's output through the clock network alone.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates] == 0} {
  puts "power_flat: NOTE the design has no clock gate cell"
}
set gated [dict create]
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter {direction == output}]
  foreach cell [get_fanout -from $output -flat -only_cells -trace_arcs timing] {
    set name [get_full_name $cell]
    if {![dict exists $clock_cells $name] && [get_property $cell is_sequential]} {
      dict set gated $name 1
    }
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# CLASS OF EACH LEAF CELL
set classes_file [file join $out_dir classes.tsv]
set channel [open $classes_file w]
puts $channel "instance\tcell\tlevel\tlocal\tclass\tunit"
set counts [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match fakeregfile_* $cell]} {
    set class register_file
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set class physical
  } elseif {[dict exists $clock_cells $name]} {
    if {[string match ICG* $cell]} {
      set class clock_gate
    } else {
      set class clock_buffer
    }
  } elseif {[dict exists $registers $name]} {
    if {[dict exists $gated $name]} {
      set class flop_gated
    } else {
      set class flop_ungated
    }
  } else {
    set class combinational
  }
  lassign [split_name $name] level local unit
  dict incr counts "$level $class"
  puts $channel [join [list [string map {\\ {}} $name] $cell $level $local $class $unit] \t]
}
close $channel
foreach key [lsort [dict keys $counts]] {
  puts "power_flat: cells $key [dict get $counts $key]"
}
if {![dict exists $counts "lodm_top register_file"]} {
  fail "no register file among the top's cells"
}

if {![info exists ::env(SAIF)] || $::env(SAIF) eq ""} {
  puts "power_flat: classes written to $classes_file"
  exit 0
}

# ACTIVITY
need_file $::env(SAIF) "activity file"
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# POWER PER INSTANCE
# The same four figures per instance as the sign-off's table, and each register file's pin activity. A pin
# whose activity came neither from the file nor from its clock's period is listed as unannotated.
set table [open [file join $out_dir instances.tsv] w]
set pins [open [file join $out_dir macro_pins.tsv] w]
set left [open [file join $out_dir unannotated.txt] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\trate_per_s\tduty\torigin"
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    dict incr origins $origin
    if {$origin ni {saif clock constant}} {
      puts $left "[get_full_name $pin] $origin"
    }
    if {[string match fakeregfile_* $cell]} {
      puts $pins [join [list $name [get_property $pin lib_pin_name] {*}[lrange $activity 0 2]] \t]
    }
  }
}
close $table
close $pins
close $left

set channel [open [file join $out_dir annotation.txt] w]
dict for {origin count} $origins {
  puts $channel "PINS $origin $count"
  puts "power_flat: pins with activity from $origin: $count"
}
close $channel
if {![dict exists $origins saif]} {
  fail "no pin took its activity from $::env(SAIF)"
}
puts "power_flat: power per instance written to $out_dir"
