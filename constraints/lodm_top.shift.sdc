# CLOCKS
# Every clock shifts at 200 MHz. The functional core period still bounds the crossings and resets.
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name clk_core -period 5000 [get_ports clk_core]
foreach slice {0 1 2 3} {
  create_clock -name clk_sl$slice -period 5000 [get_ports clk_sl$slice]
}
create_clock -name clk_apb -period 5000 [get_ports clk_apb]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN
# scan_en is held high while the chains shift, so every scan flop takes its scan input and every clock gate
# is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# The tester drives scan_in 2 ns after the clock edge and strobes scan_out 2 ns before the next one.
set scan_budget 2000

source [file join [file dirname [info script]] lodm_top.common.sdc]
