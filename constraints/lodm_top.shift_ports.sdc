# APB PORTS WHILE SHIFTING
# The APB carries no transfer while the chains shift, so the tester drives its inputs like the scan inputs,
# 2 ns after the 200 MHz edge, and strobes its outputs 2 ns before the next edge. The functional 5 ns budget
# would leave nothing of the 5 ns shift period. Only the setup budget changes; the minimum stays 0, so hold
# repair under the shift constraints is the same with or without this file.
set apb_shift_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_shift_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set apb_shift_outside [at_mean_arrival clk_apb]
set_input_delay {*}$apb_shift_outside -max 2000 $apb_shift_inputs
set_output_delay {*}$apb_shift_outside -max 2000 $apb_shift_outputs
