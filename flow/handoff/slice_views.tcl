# PARTITION TIMING VIEW OF ONE CORNER
# Written as the back end writes its functional views, for another mode's constraint files (VIEW_SDC) and
# under its own library name (VIEW_LIBRARY).
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set ::clock_tree_built 1
foreach sdc_file $::env(VIEW_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

# The clock ports have no source latency of their own; the top adds its tree in front of them.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
report_clock_latency -digits 1
