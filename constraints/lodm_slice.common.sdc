# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_* cfg_* rst_* scan_en scan_in*}]
set_load 10 [get_ports {bw_* rd_* jc_* sts_* scan_out*}]

# The timing views are written with timing_view set, so that the model does not count a clock port's
# driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_sl clk_core}]
}

source /opt/signoff/sdc.tcl

# SLICE INPUT
# The top's budget of 460 ps, its port buffer and the wire to the partition's west edge.
set outside [at_mean_arrival clk_sl]
set_input_delay {*}$outside -max 480 [get_ports {in_data* in_valid in_sof}]
set_input_delay {*}$outside -min 0 [get_ports {in_data* in_valid in_sof}]

# CORE INTERFACE
# Configuration comes from registers of the top. Every output leaves from a register for top logic or a
# bank's write port.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 600 [get_ports {bw_* rd_* jc_* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {bw_* rd_* jc_* sts_*}]

# SCAN PORTS
# Chains 0 and 1 shift on the slice clock, chain 2 on the core clock.
set outside [at_mean_arrival clk_sl]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2]}]

# RESETS
# A raw reset asserts asynchronously and reaches only the two flops of its reset synchronizer, which release
# it on their own clock. Recovery is bounded to one core period and removal is not checked, because a reset
# port keeps no phase to either clock. Sign-off's crossing check holds each port to those flops alone, and
# the bench's resets and resetsweep runs assert each reset alone and together, in traffic and across
# transfers between the clocks.
set reset_stages [get_cells -hierarchical -filter {full_name =~ *u_reset_sync_*} {*stage_q*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_sl_n rst_core_n}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_sl_n rst_core_n}] -to $reset_stages

# CROSSINGS
# clk_sl and clk_core keep no phase, so each crossing is bounded to one core period from its launch and its
# hold check is cut. The bound keeps the bits of a Gray pointer within one period of each other, so that a
# first stage takes either the old or the new code, and it keeps held data stable long before it is used.
set sync_stages [get_cells -hierarchical -filter {full_name =~ *u_sync_*} {*stage_q[0]*}]

# Gray pointers, the FIFO's reset handshake and the configuration and status toggles end on the first stage
# of a two-flop synchronizer. Sign-off's crossing check proves that each first stage takes one signal of the
# other clock and feeds only its second stage.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sl] -to $sync_stages
set_false_path -hold -from [get_clocks clk_sl] -to $sync_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_stages
set_false_path -hold -from [get_clocks clk_core] -to $sync_stages

# A FIFO entry is written two core cycles or more before the synchronized write pointer lets the read side
# select it, and is written again only after the synchronized read pointer has left it, so the core clock
# reads it only while it holds still. Sign-off's crossing check proves that the read select follows from the
# synchronized write pointer.
set fifo_entries [get_cells -hierarchical {*g_entry*data_q*}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# The configuration and the status are held from the request toggle until its acknowledge returns, and the
# other side copies them only on the synchronized toggle. Sign-off's crossing check proves that each copy is
# enabled from its synchronizer, and the bench's resetsweep run resets the slices across configuration
# transfers.
set config_held [get_cells -hierarchical {*config_hold_q*}]
set_max_delay $core_period -ignore_clock_latency -from $config_held -to [get_clocks clk_sl]
set_false_path -hold -from $config_held -to [get_clocks clk_sl]
set status_held [get_cells -hierarchical {*status_hold_q*}]
set_max_delay $core_period -ignore_clock_latency -from $status_held -to [get_clocks clk_core]
set_false_path -hold -from $status_held -to [get_clocks clk_core]
