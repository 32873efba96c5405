# NETS IN THE CORRIDOR
# Every net of a routed top with a shape in the corridor's clear areas (corridor.tcl), or every net named in
# NETS_IN, with its worst setup slack at SS, its worst hold slack at FF, the class of its worst setup path
# and its wire length. The routed database is timed with its extraction and constraints as the path reports
# do (path_load.tcl). Writes the table to TABLE and the net names to NETS.
source [file join [file dirname [info script]] .. flow common path_load.tcl]
source [file join [file dirname [info script]] corridor.tcl]

set spec [corridor_read $::env(CORRIDOR)]
set areas [corridor_areas $spec]
set found [corridor_nets [dict get $areas clear]]
if {[info exists ::env(NETS_IN)] && $::env(NETS_IN) ne ""} {
  set handle [open $::env(NETS_IN)]
  set named [split [string trim [read $handle]] \n]
  close $handle
  set given [dict create]
  foreach name $named {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "corridor: no net $name in $::env(ODB)"
    }
    dict set given $name [expr {[dict exists $found $name] ? [dict get $found $name] : "-"}]
  }
  set found $given
}

# The classes that the corridor must not send the long way round come first.
proc ::corridor_class {net start end} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  if {[regexp {^u_bank.*u_macro/(raddr_in|ren_in)} $end]} {
    return bank_address
  }
  if {[regexp {^u_bank.*u_macro/} $start] || [regexp {^u_crossbar\.} $end]} {
    return read_data
  }
  set context {^(u_engine[0-9])\.(u_context\.u_macro/|stage_|result_|write_context|remaining|released)}
  if {[regexp $context $start -> start_engine] && [regexp $context $end -> end_engine]
      && $start_engine eq $end_engine} {
    return context_loop
  }
  if {[regexp {^u_scheduler\.} $end]} {
    return pick
  }
  if {[llength [get_ports -quiet $start]] > 0 || [llength [get_ports -quiet $end]] > 0} {
    return port
  }
  return other
}

proc ::worst_path {net_name check corner} {
  set paths [find_timing_paths -through [get_nets $net_name] -path_delay $check -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $::env(TABLE) w]
set names [open $::env(NETS) w]
puts $table [format "%-34s %-6s %-13s %9s %9s %6s  %s" net layers class setup_SS hold_FF length_um "worst setup path"]
set rows {}
dict for {name layers} $found {
  set net [$block findNet $name]
  lassign [worst_path $name max slow] setup start end
  lassign [worst_path $name min fast] hold
  set class [corridor_class $net $start $end]
  set length [format %.1f [expr {[[$net getWire] getLength] / double($dbu)}]]
  lappend rows [list $name [join [lsort -unique $layers] ,] $class $setup $hold $length "$start -> $end"]
}
foreach row [lsort -index 3 -real [lmap row $rows {
    if {[lindex $row 3] eq ""} {lset row 3 999999}; set row}]] {
  puts $table [format "%-34s %-6s %-13s %9s %9s %6s  %s" {*}$row]
  puts $names [lindex $row 0]
}
close $table
close $names
puts "corridor: [dict size $found] nets with a shape in the corridor"
