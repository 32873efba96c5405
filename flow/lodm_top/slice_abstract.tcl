# SLICE VIEWS
# One corner a session, so each view keeps its own corner's clock-to-output. The constraint file has no port
# drivers, so no driver's delay is counted into the arcs.
read_db $::env(SLICE_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# A routed partition is timed on its extracted wires with its tree built, so the view carries the tree's
# insertion delay. A placed one is timed on placement estimates with ideal clocks.
set routed [expr {[info exists ::env(SLICE_SPEF)] && [file exists $::env(SLICE_SPEF)]}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The clock ports have no source latency of their own; the top adds its tree in front of them.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
