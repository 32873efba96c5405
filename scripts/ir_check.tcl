set level $::env(LEVEL)
set volts $::env(VOLTS)
set limit $::env(LIMIT_PCT)
set total_limit $::env(PARTITION_LIMIT_PCT)
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) ir_check_$level.txt]
file delete -force $report
set report_channel [open $report w]

proc fail {text} {
  puts "ir_check: FAIL $::level: $text"
  puts $::report_channel "FAIL $text"
  close $::report_channel
  exit 1
}

proc number {text what} {
  if {![string is double -strict $text]} {
    fail "$what is not a number: '$text'"
  }
  return $text
}

proc read_text {file what} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no $what: $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

source [file join [file dirname [info script]] layout_load.tcl]
set tech [ord::get_db_tech]

# MACRO POWERS
# The register files count with the specification's figures, each partition with the power of its own
# sign-off run, read from that run's report together with its own drop. MACRO_MW gives each register file's
# power in mW as {master mW ...}.
set macro_watts [dict create]
foreach {master milliwatts} $::env(MACRO_MW) {
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}
if {[dict size $macro_watts] != 2} {
  fail "MACRO_MW gives [dict size $macro_watts] register files, not 2"
}
set partition_report [read_text $::env(PARTITION_REPORT) "partition sign-off report"]
foreach figure {power_mw ir_drop_pct} {
  if {![regexp "\"$figure\": (\[^,\}\]+)" $partition_report -> value]} {
    fail "the partition report has no $figure"
  }
  set partition_$figure [number [string trim $value] "the partition's $figure"]
}
dict set macro_watts lodm_slice [expr {$partition_power_mw / 1e3}]

# WORKLOAD POWER
# Every other instance takes its power at the workload from the table of the sign-off power run on this
# layout: the bench's sustained workload on the final netlist, at the SS corner, with extracted wires.
set table [split [read_text $::env(INSTANCE_POWER) "instance power table"] "\n"]
if {[lindex $table 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "the instance power table has no header line"
}
set workload [dict create]
foreach line [lrange $table 1 end] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    fail "unreadable line in the instance power table: $line"
  }
  dict set workload [lindex $fields 0] [number [lindex $fields 5] "the power of [lindex $fields 0]"]
}

set missing {}
set cell_watts 0.0
set counted [dict create macro 0 partition 0]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    dict incr counted [kind_of [$inst getMaster]]
  } elseif {[dict exists $workload $name]} {
    set watts [dict get $workload $name]
    set cell_watts [expr {$cell_watts + $watts}]
  } else {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {[llength $missing] > 0} {
  fail "no workload power for [llength $missing] instances, first [lindex $missing 0]"
}
if {[dict get $counted macro] == 0 || [dict get $counted partition] == 0} {
  fail "the layout has [dict get $counted macro] register files and [dict get $counted partition] partitions"
}

# LAYER RESISTANCES
# Ohms a square for metal and a cut for vias, as the kit's extraction rules give them; the platform's
# technology file has none for M8, M9 and Pad.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# FEED POINTS
# The bumps' points of the sign-off configuration. Each holds a square of its strap's width on the M9
# strap under it, and nothing else of the net is held: its block pins become plain wires.
set configuration [read_text $::env(SOURCES) "sign-off configuration"]
proc feed_boxes {net} {
  global configuration block dbu
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]\n" $configuration -> list]} {
    fail "the configuration has no sources.$net"
  }
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
  if {[llength $points] == 0} {
    fail "sources.$net lists no point"
  }
  set boxes {}
  foreach {-> layer x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} {
        break
      }
    }
    if {$under eq ""} {
      fail "feed point $layer ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) of $net lies on no wire of it"
    }
    set width [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin])}]
    set left [expr {min(max($x - $width / 2, [$under xMin]), [$under xMax] - $width)}]
    set bottom [expr {min(max($y - $width / 2, [$under yMin]), [$under yMax] - $width)}]
    lappend boxes [list $layer $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]]
  }
  return $boxes
}

# ANALYSIS
# Static drop of each rail, the worst instance pin against the limit, and each partition's supply pin.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set output_dir [file join $::env(REPORT_DIR) ir_check_$level]
file mkdir $output_dir
set missed {}
set partition_drops [dict create]
foreach {net supply} [list VDD $volts VSS 0.0] {
  set dbnet [$block findNet $net]
  set boxes [feed_boxes $net]
  set wire [odb::dbSWire_create $dbnet ROUTED]
  foreach bterm [$dbnet getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set port [odb::dbBTerm_create $dbnet ir_check_feed_$net]
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    odb::dbBox_create $pin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 end]
  }
  $pin setPlacementStatus FIRM

  set voltage_file [file join $output_dir $net.voltage.csv]
  file delete -force $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file
  set rows [lrange [split [string trim [read_text $voltage_file "voltage file of $net"]] "\n"] 1 end]
  if {[llength $rows] == 0} {
    fail "the voltage file of $net has no row"
  }

  set worst -1.0
  foreach row $rows {
    set fields [split $row ,]
    if {[llength $fields] != 6} {
      fail "unreadable row in the voltage file of $net: $row"
    }
    lassign $fields name terminal layer x y voltage
    set drop [expr {abs([number $voltage "the voltage of $name"] - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$name ($x, $y)"
    }
    set name [string map {\\ {}} $name]
    if {[regexp {^u_slice[0-9]+$} $name]} {
      dict set partition_drops $name $net $drop
    }
  }
  set share [expr {100.0 * $worst / $volts}]
  puts $report_channel [format "FIGURE ir_drop_%s_pct %.3f" $net $share]
  puts $report_channel [format "FIGURE ir_drop_%s_mv %.2f" $net [expr {$worst * 1e3}]]
  set text [format "%s %.3f%% (%.2f mV) at %s against %s%%" $net $share [expr {$worst * 1e3}] $worst_at $limit]
  puts "ir_check: $text"
  if {$share > $limit} {
    lappend missed $text
  }
  odb::dbBTerm_destroy $port
}

# PARTITIONS
# The top's drop at each partition's supply pin and the partition's own drop add up.
if {[dict size $partition_drops] != [dict get $counted partition]} {
  fail "the voltage files give [dict size $partition_drops] of [dict get $counted partition] partitions"
}
dict for {name drops} $partition_drops {
  foreach net {VDD VSS} {
    if {![dict exists $drops $net]} {
      fail "no $net voltage at $name"
    }
    set top_share [expr {100.0 * [dict get $drops $net] / $volts}]
    set sum [expr {$top_share + $partition_ir_drop_pct}]
    puts $report_channel [format "FIGURE %s_%s_pct %.3f" $name $net $sum]
    set text [format "%s %s top %.3f%% + own %.3f%% = %.3f%% against %s%%" $name $net $top_share \
      $partition_ir_drop_pct $sum $total_limit]
    puts "ir_check: $text"
    if {$sum > $total_limit} {
      lappend missed $text
    }
  }
}

puts $report_channel [format "FIGURE cell_power_mw %.3f" [expr {$cell_watts * 1e3}]]
puts $report_channel "NOTE read $layout, powers $::env(INSTANCE_POWER), feed points $::env(SOURCES)"
foreach text $missed {
  puts $report_channel "MISS $text"
  puts "ir_check: MISS $text"
}
close $report_channel
if {[llength $missed] > 0} {
  puts "ir_check: FAIL $level: [llength $missed] limits missed"
  exit 1
}
puts "ir_check: PASS $level"
