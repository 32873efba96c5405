# CLOCKS
create_clock -name clk_sl -period 1142.9 [get_ports write_clock]
create_clock -name clk_core -period 888.9 [get_ports read_clock]
set_clock_uncertainty -setup 34.3 [get_clocks clk_sl]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock gates follow their own enable in functional operation.
set_case_analysis 0 [get_ports test_enable]

# PORTS
# In the slice the FIFO sits between registers. Inputs arrive from flops, and the logic behind the outputs
# is given about a third of the period.
set_input_delay 100 -clock clk_sl [get_ports {push push_data* write_reset_n}]
set_input_delay 100 -clock clk_core [get_ports {pop_ready read_reset_n}]
set_output_delay 380 -clock clk_sl [get_ports {write_overflow write_reset_busy}]
set_output_delay 300 -clock clk_core [get_ports {pop_valid pop_data* read_reset_busy read_reset_done}]

# CROSSINGS
# Every path between the clocks ends on a synchronizer's first stage or reads an entry that was written
# well before its pointer arrived, so each is bounded to one core period and has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_sl] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sl]
set_false_path -hold -from [get_clocks clk_sl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sl]
