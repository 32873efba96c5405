# WORST PATHS BY CLASS
# Every endpoint of clk_core with its worst path, setup at SS and hold at SS and FF, counted under the class of
# its start and end points: among the 50 worst, among all that fail, and the worst slack and path of each class.
source [file join [file dirname [info script]] .. common path_load.tcl]

proc ::point_name {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port $name"
  }
  return $name
}

# The first rule that matches decides. The enables of clock gates are classes of their own, the
# register-file gates apart from the others. A read address or enable is counted as the fan-out to the banks or
# as the context loop by the memory that it reaches, and read data by the memory that it leaves.
proc ::path_class {start end} {
  if {[regexp {/SI$} $end]} {
    return scan_shift
  }
  if {[regexp {(g_bank_gate|u_context_(read|write)_gate).*/ENA$} $end]} {
    return file_gate_enable
  }
  if {[regexp {/ENA$} $end]} {
    return gate_enable
  }
  if {[regexp {u_macro/(waddr_in|wdata_in|wmask_in|wen_in)} $end]} {
    return memory_write
  }
  if {[regexp {^u_bank.*u_macro/(raddr_in|ren_in)} $end]} {
    return bank_address
  }
  if {[regexp {^u_bank.*u_macro/} $start] || [regexp {^u_crossbar\.} $end]} {
    return read_data
  }
  if {[regexp {^port } $start] || [regexp {^port } $end]} {
    return port
  }
  if {[regexp {^u_slice} $start] || [regexp {^u_slice} $end]} {
    return partition
  }
  set context {^(u_engine[0-9])\.(u_context\.u_macro/|stage_|result_|write_context|remaining|released)}
  if {[regexp $context $start -> start_engine] && [regexp $context $end -> end_engine]
      && $start_engine eq $end_engine} {
    return context_loop
  }
  if {[regexp {^u_engine[0-9]\.} $start] && [regexp {^u_engine[0-9]\.} $end]} {
    return engine
  }
  if {[regexp {^u_scheduler\.} $end]} {
    return pick
  }
  if {[regexp {^u_outbuf} $start] || [regexp {^u_outbuf} $end]} {
    return output_buffer
  }
  return other
}

set worst_count 50
foreach {check corner} {max slow min slow min fast} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -sort_by_slack -corner $corner \
    -path_group clk_core]
  if {[llength $paths] == 0} {
    error "paths: no $check path of clk_core at $corner"
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set classes [dict create]
  set total_failing 0
  set total_negative 0.0
  set rank 0
  foreach path $paths {
    incr rank
    set start [point_name [get_property $path startpoint]]
    set end [point_name [get_property $path endpoint]]
    set class [path_class $start $end]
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
      set total_negative [expr {$total_negative + $slack}]
    }
    dict set classes $class [list $among_worst $failing [expr {$endpoints + 1}] $worst $worst_start $worst_end]
  }
  puts [format "paths: %-5s %-4s all: worst %.1f ps, %d of %d endpoints failing, total %.1f ps" $kind $corner \
    [get_property [lindex $paths 0] slack] $total_failing [llength $paths] $total_negative]
  set order [lsort -real -index 0 [lmap class [dict keys $classes] {list [lindex [dict get $classes $class] 3] $class}]]
  foreach item $order {
    set class [lindex $item 1]
    lassign [dict get $classes $class] among_worst failing endpoints worst start end
    puts [format "paths: %-5s %-4s %-14s %2d of %d worst, %5d of %5d failing, worst %6.1f ps, %s -> %s" $kind $corner \
      $class $among_worst $worst_count $failing $endpoints $worst $start $end]
  }
}
