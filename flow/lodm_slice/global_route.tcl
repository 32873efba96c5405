source [file join [file dirname [info script]] reports.tcl]

# REPORTS ON GLOBAL ROUTES
report_stage $::env(REPORTS_DIR)/5_grt_summary.rpt "global route"
report_clock_tree $::env(REPORTS_DIR)/5_clock_tree.rpt
