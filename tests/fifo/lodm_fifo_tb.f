tests/fifo/lodm_fifo_tb.sv
rtl/lodm_fifo.sv
rtl/lodm_sync.sv
rtl/lodm_reset_sync.sv
rtl/lodm_clock_gate.sv
