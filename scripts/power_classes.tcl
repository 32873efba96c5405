# Power of the top and its partitions by class and by unit, from per-instance power tables.
package require json

foreach setting {REPORT CLASSES MACRO_LIBS LIMITS} {
  if {![info exists ::env($setting)]} {
    puts "power_classes: FAIL no $setting given"
    exit 1
  }
}
set report $::env(REPORT)
file mkdir [file dirname $report]
file delete -force $report

proc fail {text} {
  puts "power_classes: FAIL $text"
  exit 1
}

proc need_file {file what} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no $what: $file"
  }
}

proc read_lines {file what} {
  need_file $file $what
  set channel [open $file r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# CLASSES
# One row per leaf cell of the flat design. Partition copies share one netlist, so a partition's own table
# is classed by its first copy.
set class_of [dict create]
set unit_of [dict create]
set level_of [dict create]
set partition_copies {}
set lines [read_lines $::env(CLASSES) "class table"]
if {[lindex $lines 0] ne "instance\tcell\tlevel\tlocal\tclass\tunit"} {
  fail "$::env(CLASSES) does not begin with the class table's header"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "unparsed line in $::env(CLASSES): $line"
  }
  lassign $fields name cell level local class unit
  dict set class_of $name $class
  dict set unit_of $name $unit
  dict set level_of $name $level
  if {$level ne "lodm_top" && $level ni $partition_copies} {
    lappend partition_copies $level
  }
}
set partition_copies [lsort -dictionary $partition_copies]
if {[llength $partition_copies] == 0} {
  fail "the class table holds no partition copy"
}
set first_copy [lindex $partition_copies 0]

# REGISTER FILE VIEWS
# The energy of each clock pin for one edge, in joules, from the internal power tables of each Liberty file.
# The timer reads those tables in units of the capacitive load unit times the voltage unit squared.
proc unit_scale {text what} {
  switch -nocase -- $text {
    pf { return 1e-12 }
    ff { return 1e-15 }
    v { return 1.0 }
    mv { return 1e-3 }
  }
  fail "unknown $what unit $text"
}

proc group_body {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text $start $index]
      }
    }
  }
  fail "unbalanced group in a Liberty file"
}

proc table_energy {body kind file pin} {
  set start [string first $kind $body]
  if {$start < 0} {
    fail "no $kind table for pin $pin in $file"
  }
  set table [group_body $body [string first "\{" $body $start]]
  if {![regexp {values\s*\(([^)]*)\)} $table -> values]} {
    fail "no values in the $kind table of pin $pin in $file"
  }
  set numbers [regexp -all -inline {[-+0-9.eE]+} [string map {\\ { } \" { } , { }} $values]]
  if {[llength $numbers] == 0} {
    fail "empty $kind table for pin $pin in $file"
  }
  if {[llength [lsort -unique -real $numbers]] != 1} {
    fail "the $kind energy of pin $pin in $file depends on the slew, which this table does not follow"
  }
  return [lindex $numbers 0]
}

set clock_energy [dict create]
foreach file $::env(MACRO_LIBS) {
  need_file $file "register file Liberty"
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> cap_value cap_unit] ||
      ![regexp {voltage_unit\s*:\s*"?([0-9.]+)\s*(\w+)"?} $text -> volt_value volt_unit] ||
      ![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    fail "no cell, load unit or voltage unit in $file"
  }
  set volts [expr {$volt_value * [unit_scale $volt_unit voltage]}]
  set energy_unit [expr {$cap_value * [unit_scale $cap_unit capacitance] * $volts * $volts}]
  foreach match [regexp -all -inline -indices {pin\s*\(\s*"?\w+"?\s*\)\s*\{} $text] {
    set start [lindex $match 0]
    set body [group_body $text [string first "\{" $text $start]]
    regexp {pin\s*\(\s*"?(\w+)"?} [string range $text $start end] -> pin
    if {![regexp {clock\s*:\s*true} $body]} {
      continue
    }
    set rise [table_energy $body rise_power $file $pin]
    set fall [table_energy $body fall_power $file $pin]
    dict set clock_energy $cell $pin [expr {($rise + $fall) / 2.0 * $energy_unit}]
  }
  if {![dict exists $clock_energy $cell]} {
    fail "no clock pin with internal power in $file"
  }
}

# FIXED FIGURES
# The specification's own figure for each register file, as the locked limits give it.
set macro_mw [dict create]
foreach line [read_lines $::env(LIMITS) "limits file"] {
  if {[regexp {^\s*macro_mw\s*=\s*\{(.*)\}\s*$} $line -> pairs]} {
    foreach pair [split $pairs ,] {
      if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $pair -> cell value]} {
        fail "unparsed macro_mw entry in $::env(LIMITS): $pair"
      }
      dict set macro_mw $cell $value
    }
  }
}
dict for {cell pins} $clock_energy {
  if {![dict exists $macro_mw $cell]} {
    fail "$::env(LIMITS) gives no macro_mw for $cell"
  }
}

# ACTIVITY OF THE REGISTER FILE PINS
# The sign-off's annotation names a pin as instance.pin; the flat tables name instance and pin apart.
proc read_signoff_activity {file} {
  set rates [dict create]
  foreach line [read_lines $file "sign-off activity"] {
    if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      dict set rates [string map {\\ {}} $name] $rate
    }
  }
  if {[dict size $rates] == 0} {
    fail "no pin activity in $file"
  }
  return $rates
}

proc read_pin_activity {file} {
  set rates [dict create]
  set lines [read_lines $file "register file pin activity"]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      fail "unparsed line in $file: $line"
    }
    lassign $fields instance pin rate duty origin
    dict set rates $instance.$pin $rate
  }
  return $rates
}

# TALLY
# Every instance of a table goes to exactly one class. Cells go by their class, with their leakage apart;
# a register file's clock pins are split off its internal power, and its other pins keep the rest.
proc add {name key value} {
  upvar #0 sums_$name sums
  if {![info exists sums]} {
    set sums [dict create]
  }
  if {[dict exists $sums $key]} {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  } else {
    dict set sums $key $value
  }
}

proc bump {name key} {
  upvar #0 counts_$name counts
  if {![info exists counts]} {
    set counts [dict create]
  }
  dict incr counts $key
}

# A bank's two macros share its clocks, so they are summed as one pair.
proc rf_group {instance} {
  set path [join [lrange [split $instance .] 0 end-1] .]
  regsub {_(hi|lo)$} $path {} group
  return $group
}

# Arguments: the dataset, its table, the number of copies it stands for, its scope (top, partition or flat)
# and the register files' pin rates.
proc tally {name file scale scope rates} {
  global class_of unit_of level_of first_copy clock_energy macro_mw
  set lines [read_lines $file "power table"]
  if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$file does not begin with the power table's header"
  }
  set unknown 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "unparsed line in $file: $line"
    }
    lassign $fields instance cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "unparsed figure in $file: $line"
      }
    }
    set key $instance
    if {$scope eq "partition"} {
      set key $first_copy/$instance
    }
    if {[dict exists $class_of $key]} {
      set class [dict get $class_of $key]
      set unit [dict get $unit_of $key]
      set level [expr {$scope eq "partition" ? "partition" : [dict get $level_of $key]}]
    } elseif {$cell eq "lodm_slice"} {
      set class partition
      set level lodm_top
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      set class physical
      set level [expr {$scope eq "partition" ? "partition" : "lodm_top"}]
    } else {
      incr unknown
      if {$total != 0.0} {
        fail "$instance ($cell) in $file draws $total W and is in no class"
      }
      continue
    }
    if {$level ne "lodm_top"} {
      set part partition
    } else {
      set part top
    }
    # Cells of a partition are counted in one copy.
    set counted [expr {$level in [list lodm_top partition $first_copy]}]
    add $name "$part total" [expr {$total * $scale}]
    add $name "$part internal" [expr {$internal * $scale}]
    add $name "$part switching" [expr {$switching * $scale}]
    add $name "$part leakage all" [expr {$leakage * $scale}]
    if {$level ne "lodm_top" && $level ne "partition"} {
      add $name "copy $level" $total
    }
    switch -- $class {
      physical {
        if {$total != 0.0} {
          fail "physical cell $instance in $file draws $total W"
        }
      }
      partition {
        if {$total != 0.0} {
          fail "partition $instance in $file draws $total W where the partition's own table is meant to count"
        }
        bump $name "top partitions"
      }
      register_file {
        set clock_pins 0.0
        dict for {pin energy} [dict get $clock_energy $cell] {
          if {![dict exists $rates $instance.$pin]} {
            fail "no activity for $instance.$pin"
          }
          set power [expr {$energy * [dict get $rates $instance.$pin]}]
          set clock_pins [expr {$clock_pins + $power}]
          add $name "rf [rf_group $instance] $pin" $power
          bump $name "rf [rf_group $instance] $pin"
        }
        if {$clock_pins > $internal * 1.0001} {
          fail [format "the clock pins of %s draw %.6g W, more than its internal power %.6g W" $instance \
            $clock_pins $internal]
        }
        add $name "rf other" [expr {$internal - $clock_pins + $switching}]
        add $name "rf leakage" $leakage
        add $name "rf fixed" [expr {[dict get $macro_mw $cell] * 1e-3}]
        add $name "rf clock pins" $clock_pins
        add $name "rf internal" $internal
        add $name "rf total" $total
        bump $name "rf instances"
        bump $name "rf $cell"
      }
      default {
        set dynamic [expr {($internal + $switching) * $scale}]
        add $name "$part $class" $dynamic
        add $name "$part leakage" [expr {$leakage * $scale}]
        add $name "$part cells" [expr {$total * $scale}]
        if {$counted} {
          bump $name "$part $class"
        }
        if {[string match flop_* $class]} {
          add $name "$part unit $class $unit" $dynamic
          if {$counted} {
            bump $name "$part unit $class $unit"
          }
          add $name "$part group sequential" [expr {$total * $scale}]
        } elseif {[string match clock_* $class]} {
          add $name "$part group clock" [expr {$total * $scale}]
        } else {
          add $name "$part group combinational" [expr {$total * $scale}]
        }
      }
    }
  }
  if {$unknown > 0} {
    puts "power_classes: NOTE $name: $unknown instances of $file without power are in no class"
  }
}

proc sum {name key} {
  upvar #0 sums_$name sums
  if {[info exists sums] && [dict exists $sums $key]} {
    return [dict get $sums $key]
  }
  return 0.0
}

proc count {name key} {
  upvar #0 counts_$name counts
  if {[info exists counts] && [dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

proc figures {file} {
  need_file $file "sign-off report"
  set channel [open $file r]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report figures power_mw]} {
    fail "$file gives no power figure"
  }
  return [dict get $report figures]
}

# DATASETS
# signoff: the sign-off's tables of the top and of one partition, the latter once for each copy.
# run and window: the flat tables of the netlist simulation over the whole run and over the traffic window.
set datasets {}
set sources [dict create]
if {[info exists ::env(SIGNOFF_TOP_TABLE)]} {
  lappend datasets signoff
  set top_figures [figures $::env(SIGNOFF_TOP_REPORT)]
  set slice_figures [figures $::env(SIGNOFF_SLICE_REPORT)]
  set rates [read_signoff_activity $::env(SIGNOFF_TOP_ACTIVITY)]
  tally signoff $::env(SIGNOFF_TOP_TABLE) 1.0 top $rates
  set copies [count signoff "top partitions"]
  if {$copies != [llength $partition_copies]} {
    fail "the sign-off's top table holds $copies partitions, the netlist [llength $partition_copies]"
  }
  tally signoff $::env(SIGNOFF_SLICE_TABLE) $copies partition {}
  dict set sources signoff "the sign-off's per-instance tables, top and partition ($copies copies of one)"
}
foreach name {run window} {
  set upper [string toupper $name]
  if {![info exists ::env(${upper}_TABLE)]} {
    continue
  }
  lappend datasets $name
  tally $name $::env(${upper}_TABLE) 1.0 flat [read_pin_activity $::env(${upper}_PINS)]
  set origins {}
  foreach line [read_lines $::env(${upper}_ANNOTATION) "annotation summary"] {
    if {![regexp {^PINS (\S+) (\d+)$} $line -> origin pins]} {
      fail "unparsed line in $::env(${upper}_ANNOTATION): $line"
    }
    lappend origins "$pins $origin"
  }
  set figures [dict create]
  foreach line [read_lines $::env(${upper}_FIGURES) "simulation figures"] {
    if {![regexp {^FIGURE (\S+) (\S+)$} $line -> figure value]} {
      fail "unparsed line in $::env(${upper}_FIGURES): $line"
    }
    dict set figures $figure $value
  }
  foreach figure {activity_from_ns activity_to_ns nets nets_with_unknown_time} {
    if {![dict exists $figures $figure]} {
      fail "$::env(${upper}_FIGURES) gives no $figure"
    }
  }
  dict with figures {
    dict set sources $name "the netlists' activity from $activity_from_ns to $activity_to_ns ns,\
      $nets_with_unknown_time of $nets nets with unknown time; pins by source of activity: [join $origins {, }]"
  }
}
if {[llength $datasets] == 0} {
  fail "no power table given"
}

# The fixed figures and the partitions count towards the total as the sign-off adds them.
proc total {name} {
  return [expr {[sum $name "top total"] + [sum $name "rf fixed"] + [sum $name "partition total"]}]
}

# REPORT
set channel [open $report w]
proc out {text} {
  puts $::channel $text
}
proc mw {value} {
  return [format %.3f [expr {$value * 1e3}]]
}
proc row {label key {count_key ""}} {
  set cells [expr {$count_key eq "" ? "" : [count [lindex $::datasets 0] $count_key]}]
  set line [format "%-44s %7s" $label $cells]
  foreach name $::datasets {
    append line [format " %10s" [mw [sum $name $key]]]
  }
  out $line
}
proc row_value {label values} {
  set line [format "%-44s %7s" $label ""]
  foreach value $values {
    append line [format " %10s" [mw $value]]
  }
  out $line
}
proc header {title} {
  out ""
  out $title
  set line [format "%-44s %7s" "" cells]
  foreach name $::datasets {
    append line [format " %10s" $name]
  }
  out $line
}

out "Power by class and by unit, in mW at SS"
foreach name $datasets {
  out "  $name: [dict get $sources $name]"
}

header "REGISTER FILES"
set first [lindex $datasets 0]
foreach key [lsort -dictionary [dict keys [set sums_$first]]] {
  if {[regexp {^rf (\S+) (\S+)$} $key -> group pin] && $group ni {other leakage fixed clock total}} {
    row "$group $pin" $key $key
  }
}
row "other pins (internal and switching)" "rf other"
row "leakage in the views" "rf leakage"
row "the specification's fixed figure" "rf fixed" "rf instances"

foreach part {partition top} {
  if {$part eq "partition"} {
    header "PARTITIONS ([llength $partition_copies] copies, cells of one)"
  } else {
    header "TOP'S OWN CELLS"
  }
  row "flops behind clock gates" "$part flop_gated" "$part flop_gated"
  row "flops not behind clock gates" "$part flop_ungated" "$part flop_ungated"
  row "clock buffers" "$part clock_buffer" "$part clock_buffer"
  row "clock gates" "$part clock_gate" "$part clock_gate"
  row "combinational" "$part combinational" "$part combinational"
  row "leakage" "$part leakage"
  row "all" "$part cells"
}

header "TOTAL"
row "register files' clock pins" "rf clock pins"
row "register files' other pins and leakage" "rf total"
row_value "register files at the fixed figure" [lmap name $datasets {sum $name "rf fixed"}]
row_value "partitions" [lmap name $datasets {sum $name "partition total"}]
row_value "top's own cells" [lmap name $datasets {sum $name "top cells"}]
row_value "all" [lmap name $datasets {total $name}]
out "(register files' other pins and leakage includes their clock pins)"

# FLOPS BY UNIT
foreach part {top partition} {
  foreach class {flop_gated flop_ungated} {
    set units {}
    foreach name $datasets {
      foreach key [dict keys [set sums_$name]] {
        if {[regexp "^$part unit $class (.*)\$" $key -> unit] && $unit ni $units} {
          lappend units $unit
        }
      }
    }
    set what [expr {$class eq "flop_gated" ? "behind clock gates" : "not behind clock gates"}]
    if {$part eq "top"} {
      header "TOP FLOPS [string toupper $what] BY UNIT"
    } else {
      header "PARTITION FLOPS [string toupper $what] BY UNIT ([llength $partition_copies] copies, cells of one)"
    }
    foreach unit [lsort -dictionary $units] {
      row $unit "$part unit $class $unit" "$part unit $class $unit"
    }
  }
}

# PARTITION COPIES
if {"run" in $datasets || "window" in $datasets} {
  header "PARTITION COPIES (flat tables only)"
  foreach copy $partition_copies {
    row $copy "copy $copy"
  }
}

# SUMS AGAINST THE SIGN-OFF
# The classes of the sign-off's own tables must add up to its figures; the difference is printed.
proc compare {label figure value} {
  out [format "%-44s %10.3f %10.3f %10.5f" $label $figure [expr {$value * 1e3}] [expr {$value * 1e3 - $figure}]]
}
if {"signoff" in $datasets} {
  set copies [llength $partition_copies]
  out ""
  out "SUMS AGAINST THE SIGN-OFF'S FIGURES (mW)"
  out [format "%-44s %10s %10s %10s" "" sign-off classes difference]
  set power [dict get $top_figures power_mw]
  set macro [dict get $top_figures macro_power_mw]
  compare power_mw $power [total signoff]
  compare macro_power_mw $macro [expr {[sum signoff "rf total"] + [sum signoff "rf fixed"] + [sum signoff "partition total"]}]
  compare "cell_power_mw (power_mw - macro_power_mw)" [expr {$power - $macro}] [sum signoff "top cells"]
  compare sequential_power_mw [dict get $top_figures sequential_power_mw] [sum signoff "top group sequential"]
  compare clock_power_mw [dict get $top_figures clock_power_mw] [sum signoff "top group clock"]
  compare combinational_power_mw [dict get $top_figures combinational_power_mw] [sum signoff "top group combinational"]
  compare internal_power_mw [dict get $top_figures internal_power_mw] [sum signoff "top internal"]
  compare switching_power_mw [dict get $top_figures switching_power_mw] [sum signoff "top switching"]
  compare leakage_power_mw [dict get $top_figures leakage_power_mw] [sum signoff "top leakage all"]
  compare "partition power_mw x $copies" [expr {$copies * [dict get $slice_figures power_mw]}] [sum signoff "partition total"]
  foreach group {sequential clock combinational} {
    compare "partition ${group}_power_mw x $copies" [expr {$copies * [dict get $slice_figures ${group}_power_mw]}] \
      [sum signoff "partition group $group"]
  }
}

# CLOCK PINS AGAINST THE INSTANCES
# What the clock pins' energy leaves of the register files' internal power is the other pins' share.
out ""
out "REGISTER FILE CLOCK PINS AGAINST THE INSTANCES' INTERNAL POWER (mW)"
out [format "%-44s %10s %10s %10s" "" "clock pins" internal "other pins"]
foreach name $datasets {
  set pins [sum $name "rf clock pins"]
  set internal [sum $name "rf internal"]
  out [format "%-44s %10.3f %10.3f %10.3f" $name [expr {$pins * 1e3}] [expr {$internal * 1e3}] \
    [expr {($internal - $pins) * 1e3}]]
}

# THE WHOLE RUN BESIDE THE SIGN-OFF, AND THE WINDOW BESIDE THE WHOLE RUN
proc beside {title first second} {
  out ""
  out "$title (mW)"
  out [format "%-44s %10s %10s %10s %8s" "" $first $second difference percent]
  foreach {label key} {"all" "" "register files' clock pins" "rf clock pins"
    "register files' other pins and leakage" "rf total" "partitions" "partition total" "top's own cells" "top cells"
    "top's flops behind clock gates" "top flop_gated" "top's flops not behind clock gates" "top flop_ungated"
    "top's clock network" "top group clock" "top's combinational" "top combinational"} {
    if {$key eq ""} {
      set before [total $first]
      set after [total $second]
    } elseif {$key eq "top group clock"} {
      set before [expr {[sum $first "top clock_buffer"] + [sum $first "top clock_gate"]}]
      set after [expr {[sum $second "top clock_buffer"] + [sum $second "top clock_gate"]}]
    } else {
      set before [sum $first $key]
      set after [sum $second $key]
    }
    out [format "%-44s %10.3f %10.3f %10.3f %8.2f" $label [expr {$before * 1e3}] [expr {$after * 1e3}] \
      [expr {($after - $before) * 1e3}] [expr {$before == 0 ? 0 : 100.0 * ($after - $before) / $before}]]
  }
}
if {"run" in $datasets && "signoff" in $datasets} {
  beside "WHOLE RUN BESIDE THE SIGN-OFF" signoff run
}
if {"window" in $datasets && "run" in $datasets} {
  beside "TRAFFIC WINDOW BESIDE THE WHOLE RUN" run window
}

foreach name $datasets {
  out ""
  out "FIGURE power_mw_$name [mw [total $name]]"
  out "FIGURE cell_power_mw_$name [mw [sum $name {top cells}]]"
  out "FIGURE partition_power_mw_$name [mw [sum $name {partition total}]]"
}
close $channel
puts "power_classes: written $report"
