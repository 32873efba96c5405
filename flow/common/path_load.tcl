# ROUTED LAYOUT AT BOTH CORNERS
# A routed database with its extracted wires at SS and FF, the tree propagated and the port budgets at the
# mean arrival. Each corner may take its own extraction (SLOW_SPEF, FAST_SPEF), else both read SPEF.
proc ::need_file {file what} {
  if {![file exists $file] || [file size $file] == 0} {
    error "paths: no $what: $file"
  }
}

need_file $::env(ODB) "routed database"
read_db $::env(ODB)
define_corners slow fast
foreach file $::env(SLOW_LIBS) {
  need_file $file "Liberty file"
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIBS) {
  need_file $file "Liberty file"
  read_liberty -corner fast $file
}
set spef_files [dict create]
foreach {corner variable} {slow SLOW_SPEF fast FAST_SPEF} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set spef_files $corner $::env($variable)
  } else {
    dict set spef_files $corner $::env(SPEF)
  }
  need_file [dict get $spef_files $corner] "parasitics at $corner"
  read_spef -corner $corner [dict get $spef_files $corner]
}

# The port budgets count from a register at the mean clock arrival, which is picked when the constraints are
# read. The wires are read first, as sign-off does, or that register is picked from latencies without wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A driver without parasitics is allowed only where its net has no load (spare read data, unused carry
# outputs). An extraction of another layout leaves loaded nets bare, and its figures would mean nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare_loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare_loaded
    if {$bare_loaded <= 20} {
      puts "paths: loaded net without parasitics: $name"
    }
  }
}
if {$bare_loaded > 0} {
  error "paths: $bare_loaded loaded nets have no parasitics in [lsort -unique [dict values $spef_files]]"
}
puts "paths: period of clk_core [get_property [get_clocks clk_core] period] ps, parasitics [dict get $spef_files slow] (SS), [dict get $spef_files fast] (FF)"
