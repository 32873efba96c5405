# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their delays take twice the variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT DRIVERS AND LOADS
set fabric_outputs [get_ports {fp*_data* fp*_valid fp*_tag*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_* rst_* sl* fp*_ready scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 10 [get_ports scan_out*]
set_load 10 $fabric_outputs
set_load 10 $apb_outputs

source /opt/signoff/sdc.tcl

# SLICE INPUTS
foreach slice {0 1 2 3} {
  set outside [at_mean_arrival clk_sl$slice]
  set_input_delay {*}$outside -max 460 [get_ports sl${slice}_*]
  set_input_delay {*}$outside -min 0 [get_ports sl${slice}_*]
}

# FABRIC PORTS
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 400 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs
set_input_delay {*}$outside -max 445 [get_ports fp*_ready]
set_input_delay {*}$outside -min 0 [get_ports fp*_ready]

# APB
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN PORTS
# Chain 3s+c is chain c of slice s, on its slice clock for c = 0 and 1 and on the core clock for c = 2.
# Chains 12 to 15 are the top's own core clock chains, chain 16 its APB clock chain.
set chains [dict create clk_core {2 5 8 11 12 13 14 15} clk_apb {16}]
foreach slice {0 1 2 3} {
  dict set chains clk_sl$slice [list [expr {3 * $slice}] [expr {3 * $slice + 1}]]
}
dict for {clock numbers} $chains {
  set outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap chain $numbers {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $numbers {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# RESETS
# The raw resets assert asynchronously and reach only the flops of reset synchronizers, here and inside the
# slices, which release them on their own clock. Recovery is bounded to one core period and removal is not
# checked, because a reset port keeps no phase to any clock. Sign-off's crossing check holds each port to
# those flops alone, and the bench's resets and resetsweep runs assert each reset alone and together, in
# traffic and across transfers between the clocks.
set reset_stages [get_cells -hierarchical -filter {full_name =~ *u_reset_sync_*} {*stage_q*}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}] -to $reset_stages
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_slice*/rst_core_n]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_slice*/rst_core_n]
foreach slice {0 1 2 3} {
  set slice_reset [get_pins u_slice$slice/rst_sl_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_sl${slice}_n] -to $slice_reset
  set_false_path -hold -from [get_ports rst_sl${slice}_n] -to $slice_reset
}

# CROSSINGS
# clk_apb and clk_core keep no phase, so each crossing is bounded to one core period from its launch and its
# hold check is cut. The slice clocks cross only inside the slices.
set sync_stages [get_cells -hierarchical -filter {full_name =~ *u_sync_*} {*stage_q[0]*}]

# The request, the acknowledge and the interrupt end on the first stage of a two-flop synchronizer. Sign-off's
# crossing check proves each of these stages takes one foreign signal and feeds only its second stage.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to $sync_stages
set_false_path -hold -from [get_clocks clk_apb] -to $sync_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_stages
set_false_path -hold -from [get_clocks clk_core] -to $sync_stages

# The bridge holds address, direction and write data from before it raises the request until after the
# acknowledge, and the register file holds the response from the acknowledge until the next access. Each
# side captures the other's held data only on its synchronized handshake, which sign-off's crossing check
# proves, and the bench's APB runs check every access.
set access_capture [get_cells -hierarchical {*access_address* *access_write* *access_data*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to $access_capture
set_false_path -hold -from [get_clocks clk_apb] -to $access_capture
set response_capture [get_cells -hierarchical {*apb_prdata* *apb_pslverr*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $response_capture
set_false_path -hold -from [get_clocks clk_core] -to $response_capture
