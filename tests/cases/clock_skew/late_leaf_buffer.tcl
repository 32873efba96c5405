# expect: MISS clk_core
# One leaf buffer of the core clock tree made 300 ps slower, which moves its registers far from the others.
set sink [lindex [get_pins -of_objects [get_cells u_regs.*] -filter {direction == input && name == CLK}] 0]
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sink] -filter {direction == output}]]
set_assigned_delay -cell -from [get_pins -of_objects $leaf -filter {direction == input}] \
  -to [get_pins -of_objects $leaf -filter {direction == output}] 300
