# STAGE REPORTS
# Hooks are sourced inside a procedure, so these procedures live in the global namespace.

# Tree buffers are found from each clock port through the buffers that the tree builder added. A net that
# feeds only such buffers and clock gates, and no register, is part of the trunk.
proc ::clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  set pending {}
  foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
      set bterm [$block findBTerm [get_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    set tree_cells 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        incr tree_cells
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^ICG} $master]} {
        incr tree_cells
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$loads > 0 && $loads == $tree_cells} {
      lappend trunk $net
    }
  }
  return $trunk
}

# AREA
# Standard-cell area leaves out taps and fillers; utilization counts taps too, as the floorplan check does.
# Hold repair names each cell that it adds holdN, in every step.
proc ::area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^TAPCELL} $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells cell_area $cell_area core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}] \
    hold_cells $hold_cells hold_area $hold_area hold_share [expr {100.0 * $hold_area / $cell_area}]]
}

# SLACK BY CLOCK
# Worst and total negative slack of the endpoints that each clock captures, at one corner.
proc ::clock_slack {clock path_delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scene $scene -to [get_clocks $clock] -group_path_count 100000 \
    -format end -digits 1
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

# CLOCK ARRIVALS
# The latency of a register clock pin at one corner, midway between its early and late arrival of the
# rising edge, as the port budgets count it.
proc ::clock_pin_latency {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc ::port_register_clock_pins {} {
  set instances [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set pins [dict create]
  foreach inst $instances {
    set name [get_full_name $inst]
    if {$name eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] == 1} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  return $pins
}

# Insertion, skew and the spread of the port registers around the mean, per clock and corner. Clock gates
# are no sinks of the tree and are left out.
proc ::report_clock_tree {file} {
  set port_pins [port_register_clock_pins]
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %7s %9s %9s %9s %8s %10s %14s" clock corner sinks min_ps mean_ps max_ps \
    skew_ps port_regs port_off_max_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -edge_triggered -clock_pins]
    foreach scene {slow fast} {
      set latencies {}
      set port_latencies {}
      foreach pin $sinks {
        set latency [clock_pin_latency $pin $name $scene]
        if {$latency eq ""} {
          continue
        }
        lappend latencies $latency
        if {[dict exists $port_pins [get_full_name $pin]]} {
          lappend port_latencies $latency
        }
      }
      if {[llength $latencies] == 0} {
        puts $channel [format "%-10s %-6s no register reached" $name $scene]
        continue
      }
      set sorted [lsort -real $latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set port_off 0.0
      foreach latency $port_latencies {
        set port_off [expr {max($port_off, abs($latency - $mean))}]
      }
      set line [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %8.1f %10d %14.1f" $name $scene [llength $latencies] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
        [llength $port_latencies] $port_off]
      puts $channel $line
      puts "clock: $line"
    }
  }
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $file
  foreach scene {slow fast} {
    puts "Latency at $scene, early and late derates included"
    report_clock_latency -scenes $scene -digits 1
  }
  sta::redirect_file_end
}

# SETUP AT SS, HOLD AT FF, AREA AND HOLD CELLS
proc ::report_stage {file label} {
  set channel [open $file w]
  puts $channel "$label"
  puts $channel [format "%-10s %-6s %-6s %10s %12s %8s" clock check corner wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check scene} {max slow min fast} {
      lassign [clock_slack $name $check $scene] worst total failing
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      set line [format "%-10s %-6s %-6s %10s %12.1f %8d" $name $kind $scene $worst $total $failing]
      puts $channel $line
      puts "timing: $line"
    }
  }
  set figures [area_figures]
  set line [format "cells %d, standard-cell area %.1f um2, utilization %.1f%% of %.1f um2, hold cells %d, %.1f um2, %.2f%% of the cell area" \
    [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization] \
    [dict get $figures core_area] [dict get $figures hold_cells] [dict get $figures hold_area] \
    [dict get $figures hold_share]]
  puts $channel $line
  puts "area: $line"
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $file
  report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scene fast -group_path_count 3 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
