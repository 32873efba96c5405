lassign $argv job_file top clocks libraries budget threads

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

# The netlist and reference lie one folder below the job, as the checker requires.
# Several asynchronous clocks need control_rule off. Their crossings are checked at sign-off instead.
# scan_en is held at 0, so the stitched chains are compared in functional mode.
set text ""
append text "input_paths:\n"
append text "  - \['in/ref.v', 'in/ref.v.boxes'\]\n"
append text "  - \['in/net.v', 'in/ref.v.boxes'\]\n"
append text "verilog_design1_top: '$top'\n"
append text "verilog_design2_top: '$top'\n"
append text "liberty_files: [quoted $libraries]\n"
append text "mode: replace\n"
append text "golden_x: free\n"
append text "coarse_cells: true\n"
append text "clock: [quoted $clocks]\n"
append text "control_rule: off\n"
append text "constants: {scan_en: 0}\n"
append text "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]\n"
append text "hints: \['in/stages'\]\n"
append text "report_json: 'report.json'\n"
append text "log_file: 'eqcheck.log'\n"
append text "budget_wall_s: $budget\n"
append text "threads: $threads\n"

set channel [open $job_file w]
puts -nonewline $channel $text
close $channel
