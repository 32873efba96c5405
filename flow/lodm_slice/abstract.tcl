# TIMING VIEW OF ONE CORNER
# The routed design with its extracted wires and its built tree. The constraint file has no port drivers,
# so no driver's delay is counted into the arcs.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

# The clock ports have no source latency of their own; the top adds its tree in front of them.
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
report_clock_latency -digits 1

# ABSTRACT
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
