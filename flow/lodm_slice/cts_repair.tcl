source [file join [file dirname [info script]] reports.tcl]

# TRUNK RULE
# Nets that feed only tree buffers carry whole branches of the tree. Double width halves their resistance,
# and double spacing keeps the neighbours' coupling off their edges.
create_ndr -name clock_trunk -width {M4:M6 *2} -spacing {M4:M6 *2}
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets get the rule clock_trunk"

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt

# REPAIR AT SS AND FF
# The kit's hold buffers (HB*) give two to three times the delay of BUFx2 for their area at FF. They are
# barred with the other small xp cells for the rest of the flow and freed for hold repair alone.
repair_timing_helper -setup
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold

# The shift mode has periods and scan port budgets of its own, and sign-off times its hold apart. A second
# pass repairs under the shift constraints, and reading the functional ones again restores the others.
read_sdc $::env(SLICE_SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
read_sdc $::env(FLOW_SDC_SOURCE)
set_dont_use $hold_cells

detailed_placement
estimate_parasitics -placement

# REPORTS
report_stage $::env(REPORTS_DIR)/4_cts_summary.rpt "clock tree and repair"
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt
