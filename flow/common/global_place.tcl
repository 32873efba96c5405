source [file join [file dirname [info script]] ci_checks.tcl]

# OUTPUTS
# The layout goes to the early sign-off run as DEF, and the netlist to the equivalence check.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells [lmap master [get_lib_cells TAPCELL*] {get_name $master}] \
  $::env(RESULTS_DIR)/3_3_place_gp.v

# CI CHECKS
set fault_count [ci_run_checks $::env(FLOW_SDC_SOURCE)]
if {$fault_count > 0} {
  error "ci: $fault_count faults at global placement"
}
