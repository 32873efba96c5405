# SLICE VIEWS
# One corner a session, so each view keeps its own corner's clock-to-output. The constraints are read with
# timing_view set, so no clock port driver is counted into the arcs.
read_db $::env(SLICE_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::timing_view 1
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
