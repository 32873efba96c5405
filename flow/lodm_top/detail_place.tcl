source [file join [file dirname [info script]] .. common timing_report.tcl]
source [file join [file dirname [info script]] path_report.tcl]

# OUTPUTS
write_def $::env(RESULTS_DIR)/3_5_place_dp.def

# TIMING AT SS
estimate_parasitics -placement
report_setup_by_clock $::env(REPORTS_DIR)/3_place_setup.rpt
report_watched_paths $::env(REPORTS_DIR)/3_place_stages.rpt
report_tns
report_wns
