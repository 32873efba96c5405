source [file join [file dirname [info script]] .. common ci_checks.tcl]
source [file join [file dirname [info script]] .. common timing_report.tcl]
source [file join [file dirname [info script]] path_report.tcl]

# OUTPUTS
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# CHECKS
# The same checks as the partition's flow. The top is not in the CI flow, so its faults are listed for the
# sign-off run rather than stopping the placement.
set fault_count [ci_run_checks $::env(FLOW_SDC_SOURCE)]
puts "ci: $fault_count faults at global placement of the top"

# TIMING AT SS
estimate_parasitics -placement
report_setup_by_clock $::env(REPORTS_DIR)/3_3_place_gp_setup.rpt
report_watched_paths $::env(REPORTS_DIR)/3_3_place_gp_stages.rpt
