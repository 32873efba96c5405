# CLOCKS
source [file join [file dirname [info script]] core_clock.sdc]
create_clock -name clk_sl -period 1142.9 [get_ports clk_sl]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 34.3 [get_clocks clk_sl]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN
# scan_en is held low in functional operation, so every scan flop takes its D input and every clock gate
# follows its own enable. The shift mode times the other value.
set_case_analysis 0 [get_ports scan_en]

# The chains carry nothing in this mode, and are timed like the other ports of their clock.
set scan_budget 400

source [file join [file dirname [info script]] lodm_slice.common.sdc]
