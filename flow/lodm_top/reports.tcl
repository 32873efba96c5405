# STAGE REPORTS
# Hooks are sourced inside a procedure, so these procedures live in the global namespace.
source [file join [file dirname [info script]] clock_offsets.tcl]

# AREA
# Standard-cell area leaves out taps, fillers and the macros. Utilization counts the top's own cells, taps
# and register files over the core less the partitions and their channels, as the floorplan does. Hold
# repair names each cell that it adds holdN.
proc ::area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set partition_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set partition_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    if {$name eq "lodm_slice"} {
      set partition_area [expr {$partition_area + $area}]
      lappend partition_boxes [$inst getBBox]
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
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
  # The partition column with its channels, from the first to the last partition.
  set column_area 0.0
  if {[llength $partition_boxes] > 0} {
    set y0 [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
    set box [lindex $partition_boxes 0]
    set column_area [expr {double([$box dx]) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set top_area [expr {$core_area - $column_area}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $top_area \
    utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $top_area}] \
    hold_cells $hold_cells hold_area $hold_area hold_share [expr {100.0 * $hold_area / $cell_area}]]
}

# SLACK BY CLOCK
# Worst and total negative slack of the endpoints that each clock captures, at one scene.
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

# SETUP AT SS, HOLD AT FF, AREA AND HOLD CELLS
proc ::report_stage {file label} {
  set channel [open $file w]
  puts $channel "$label"
  puts $channel [format "%-10s %-6s %-6s %10s %12s %8s" clock check corner wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check scene} {max slow min fast min slow} {
      lassign [clock_slack $name $check $scene] worst total failing
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      set line [format "%-10s %-6s %-6s %10s %12.1f %8d" $name $kind $scene $worst $total $failing]
      puts $channel $line
      puts "timing: $line"
    }
  }
  set figures [area_figures]
  set line [format "cells %d, standard-cell area %.1f um2, macros %.1f um2, utilization %.1f%% of the top's %.1f um2, hold cells %d, %.1f um2, %.2f%% of the cell area" \
    [dict get $figures cells] [dict get $figures cell_area] [dict get $figures macro_area] \
    [dict get $figures utilization] [dict get $figures core_area] [dict get $figures hold_cells] \
    [dict get $figures hold_area] [dict get $figures hold_share]]
  puts $channel $line
  puts "area: $line"
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $file
  report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scene fast -group_path_count 3 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  if {[llength [info commands ::report_watched_paths]] > 0} {
    report_watched_paths [file rootname $file]_stages.rpt
  }
}

# CLOCK TREES
# Per clock and corner: the top's registers, the register files and the partitions' clock pins with the
# insertion of their views added, so that the spread covers the flat domain. Skew is given as built and
# net of the scheduled offsets.
proc ::report_clock_tree {file offsets_file} {
  set offsets [offset_sinks $offsets_file]
  set channel [open $file w]
  puts $channel [format "%-9s %-5s %6s %8s %8s %8s %8s %9s %8s %8s %8s" clock corner sinks min_ps mean_ps \
    max_ps skew_ps net_skew_ps macros_ps slices_ps max_ins_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene {slow fast} {
      set latencies [domain_latencies $name $scene]
      if {[dict size $latencies] == 0} {
        set latencies [dict create]
      }
      set mean [mean_of [dict values $latencies]]
      set all {}
      set net {}
      dict for {pin latency} $latencies {
        lappend all $latency
        set offset [expr {[dict exists $offsets $pin] ? [dict get $offsets $pin] : 0.0}]
        if {$scene eq "slow"} {
          lappend net [expr {$latency - $offset}]
        } else {
          lappend net $latency
        }
      }
      set macro_latencies {}
      foreach iterm [register_file_clock_iterms] {
        set pin [sta_pin $iterm]
        set latency [pin_latency $pin $name $scene]
        if {$latency eq ""} {
          continue
        }
        lappend macro_latencies $latency
        lappend all $latency
        set offset [expr {[dict exists $offsets [get_full_name $pin]] ? [dict get $offsets [get_full_name $pin]] : 0.0}]
        lappend net [expr {$scene eq "slow" ? $latency - $offset : $latency}]
      }
      set slice_latencies {}
      set view [file join $::env(TOP_SLICE_VIEWS) lodm_slice_$scene.lib]
      foreach pin [get_pins -quiet u_slice*/clk_*] {
        set latency [pin_latency $pin $name $scene]
        if {$latency eq ""} {
          continue
        }
        set flat [expr {$latency + [view_insertion $view [get_name $pin] [pin_slew $pin $scene]]}]
        lappend slice_latencies [format %.1f $flat]
        lappend all $flat
        lappend net $flat
      }
      if {[llength $all] == 0} {
        puts $channel [format "%-9s %-5s no sink reached" $name $scene]
        continue
      }
      set sorted [lsort -real $all]
      set net_sorted [lsort -real $net]
      set macro_text [expr {[llength $macro_latencies] ? [format %.0f-%.0f [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]] : "-"}]
      set slice_text [expr {[llength $slice_latencies] ? [format %.0f-%.0f [tcl::mathfunc::min {*}$slice_latencies] [tcl::mathfunc::max {*}$slice_latencies]] : "-"}]
      set line [format "%-9s %-5s %6d %8.1f %8s %8.1f %8.1f %9.1f %8s %8s %8.1f" $name $scene [llength $all] \
        [lindex $sorted 0] [expr {$mean eq "" ? "-" : [format %.1f $mean]}] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}] [expr {[lindex $net_sorted end] - [lindex $net_sorted 0]}] \
        $macro_text $slice_text [lindex $sorted end]]
      puts $channel $line
      puts "clock: $line"
    }
  }
  puts $channel ""
  puts $channel "Net skew subtracts each sink's intended offset at SS; at FF the latencies are as built."
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $file
  foreach scene {slow fast} {
    puts "Latency at $scene, early and late derates included, partitions' internal latency included"
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
  }
  sta::redirect_file_end
}

# OFFSET SINKS
# Intended and achieved latency at SS of every sink in the offset list, against the domain's mean.
proc ::report_offsets {file offsets_file} {
  set offsets [offset_sinks $offsets_file]
  set means [dict create]
  foreach scene {slow fast} {
    dict set means $scene [mean_of [dict values [domain_latencies clk_core $scene]]]
  }
  set channel [open $file w]
  puts $channel [format "mean register arrival of clk_core: %.1f ps at SS, %.1f ps at FF" \
    [dict get $means slow] [dict get $means fast]]
  puts $channel [format "%-44s %9s %9s %8s %9s" sink intent_ps ss_ps error_ps ff_ps]
  set worst 0.0
  dict for {pin offset} $offsets {
    set slow [pin_latency [get_pins $pin] clk_core slow]
    set fast [pin_latency [get_pins $pin] clk_core fast]
    if {$slow eq "" || $fast eq ""} {
      puts $channel [format "%-44s %9.1f  no clock" $pin $offset]
      set worst 1e9
      continue
    }
    set achieved [expr {$slow - [dict get $means slow]}]
    set error [expr {$achieved - $offset}]
    set worst [expr {max($worst, abs($error))}]
    puts $channel [format "%-44s %9.1f %9.1f %8.1f %9.1f" $pin $offset $achieved $error \
      [expr {$fast - [dict get $means fast]}]]
  }
  puts $channel [format "largest error %.1f ps" $worst]
  close $channel
  puts [format "offsets: %d sinks, largest error %.1f ps" [dict size $offsets] $worst]
}
