# WORST PATHS BY CLASS
# Every endpoint of the routed partition with its worst path, setup at SS and hold at SS and FF, counted under
# its class: register to register on each clock, inputs, outputs, crossings between the clocks, resets and
# scan inputs.
source [file join [file dirname [info script]] .. common path_load.tcl]

proc ::point_name {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port $name"
  }
  return $name
}

proc ::clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc ::path_class {start end start_clock end_clock} {
  if {[regexp {/SI$} $end]} {
    return scan_shift
  }
  if {[regexp {/(RESETN|SETN)$} $end]} {
    return reset
  }
  if {[regexp {^port } $end]} {
    return output
  }
  if {[regexp {^port } $start]} {
    return input
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  return [expr {$end_clock eq "clk_core" ? "core_registers" : "slice_registers"}]
}

set worst_count 50
foreach {check corner} {max slow min slow min fast} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -sort_by_slack -corner $corner]
  if {[llength $paths] == 0} {
    error "paths: no $check path at $corner"
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set classes [dict create]
  set total_failing 0
  set rank 0
  foreach path $paths {
    incr rank
    set start [point_name [get_property $path startpoint]]
    set end [point_name [get_property $path endpoint]]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    set slack [get_property $path slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 0 $slack $start $end]
    }
    lassign [dict get $classes $class] among_worst failing endpoints worst worst_start worst_end
    if {$rank <= $worst_count} {
      incr among_worst
    }
    if {$slack < 0} {
      incr failing
      incr total_failing
    }
    dict set classes $class [list $among_worst $failing [expr {$endpoints + 1}] $worst $worst_start $worst_end]
  }
  puts [format "paths: %-5s %-4s all: worst %.1f ps, %d of %d endpoints failing" $kind $corner \
    [get_property [lindex $paths 0] slack] $total_failing [llength $paths]]
  set order [lsort -real -index 0 [lmap class [dict keys $classes] {list [lindex [dict get $classes $class] 3] $class}]]
  foreach item $order {
    set class [lindex $item 1]
    lassign [dict get $classes $class] among_worst failing endpoints worst start end
    puts [format "paths: %-5s %-4s %-15s %2d of %d worst, %4d of %5d failing, worst %6.1f ps, %s -> %s" $kind $corner \
      $class $among_worst $worst_count $failing $endpoints $worst $start $end]
  }
}
