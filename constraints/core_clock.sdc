# CORE CLOCK
# Period and setup uncertainty of clk_core in ps, which also bound the crossings and raw resets of every mode.
# A speed grade gives its own in CORE_PERIOD_PS and CORE_SETUP_UNCERTAINTY_PS; the base grade runs at
# 1.125 GHz.
set core_period 888.9
set core_setup_uncertainty 26.7
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
  set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY_PS)
}
