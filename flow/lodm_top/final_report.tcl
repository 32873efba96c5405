source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] path_report.tcl]

# PARASITICS AT EACH CORNER
# The stock report reads the extracted file once; each corner gets it here, as sign-off reads it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# REPORTS ON EXTRACTED WIRES
report_stage $::env(REPORTS_DIR)/6_final_summary.rpt "routed and extracted"
report_clock_tree $::env(REPORTS_DIR)/6_clock_tree.rpt $::env(TOP_OFFSETS)
report_offsets $::env(REPORTS_DIR)/6_offsets.rpt $::env(TOP_OFFSETS)
