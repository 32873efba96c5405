// APB bridge that passes each access to the register file by a request and acknowledge handshake.
module lodm_apb (
  input  logic        clk_apb,
  input  logic        rst_apb_n,            // synchronized
  input  logic        rst_core_n,           // raw, sets the core-in-reset flag
`ifdef LODM_LOW_POWER
  input  logic        scan_en,
`endif

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // REGISTER FILE
  output logic        request,
  output logic [9:0]  request_address,      // word address
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        irq_pending
);

  logic core_running;
  logic core_in_reset;
  logic acknowledge_sync;
  logic busy;
  logic start;
  logic active;
  logic raise;
  logic finish_error;
  logic finish_ok;
  logic apb_pready_held;
  logic apb_pslverr_held;
  logic [31:0] apb_prdata_held;

  // CORE RESET FLAG
  lodm_reset_sync u_reset_sync_core_flag (
    .clock       (clk_apb),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_running)
  );

  // The flag falls asynchronously, so the answers below take this sampled
  // copy. It keeps sampling during the APB reset, so the first access after
  // that reset sees the true state.
  always_ff @(posedge clk_apb) begin
    core_in_reset <= !core_running;
  end

  // CROSSINGS FROM THE CORE
  lodm_sync u_sync_acknowledge (
    .clock    (clk_apb),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  lodm_sync u_sync_irq (
    .clock    (clk_apb),
    .data_in  (irq_pending),
    .data_out (apb_irq)
  );

  // ACCESS CONTROL
  // An access starts in its setup phase, or in its access phase when its setup
  // phase fell in the last cycles of the bridge's own reset.
  assign start = apb_psel && !busy && !apb_pready_held;
  assign active = start || busy;
  assign finish_error = active && core_in_reset;
  assign finish_ok = busy && request && acknowledge_sync && !core_in_reset;

  // A new request waits until the acknowledge of the previous one has fallen.
  // It also takes the unsampled flag, so that no request rises after a short
  // core reset that the core has already left when the sampled flag refuses it.
  assign raise = active && !request && !acknowledge_sync && !core_in_reset && core_running;

`ifdef LODM_LOW_POWER
  // ACCESS CLOCK
  // The held access loads on a start and the read data returns to zero the
  // cycle after the ready, so both are clocked only from the selection of an
  // access to the cycle after its ready. The start needs the select from the
  // port, which arrives with half the APB cycle to spare.
  logic access_clock;

  lodm_clock_gate u_access_gate (
    .clk         (clk_apb),
    .enable      (!rst_apb_n || apb_psel || busy || apb_pready_held),
    .test_enable (scan_en),
    .gated_clock (access_clock)
  );

  assert property (@(posedge access_clock) disable iff (!rst_apb_n) !rst_apb_n || start || busy || apb_pready_held)
    else $error("low-power gate apb_access: clock without enable");

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      apb_pready_held <= 1'b0;
      apb_pslverr_held <= 1'b0;
    end else begin
      busy <= active && !finish_error && !finish_ok;
      request <= (request || raise) && !finish_error && !finish_ok;
      apb_pready_held <= finish_error || finish_ok;
      apb_pslverr_held <= finish_error || (finish_ok && response_error);
    end
  end

  always_ff @(posedge access_clock) begin
    if (!rst_apb_n) begin
      apb_prdata_held <= '0;
    end else begin
      apb_prdata_held <= finish_ok ? response_data : '0;
    end
  end
`else
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      apb_pready_held <= 1'b0;
      apb_pslverr_held <= 1'b0;
      apb_prdata_held <= '0;
    end else begin
      busy <= active && !finish_error && !finish_ok;
      request <= (request || raise) && !finish_error && !finish_ok;
      apb_pready_held <= finish_error || finish_ok;
      apb_pslverr_held <= finish_error || (finish_ok && response_error);
      apb_prdata_held <= finish_ok ? response_data : '0;
    end
  end
`endif

  // RESPONSE
  // The synchronized APB reset falls as soon as the reset is asserted, while the response registers clear
  // only at the next edge. The response is gated with it so that no access completes from the assertion on.
  assign apb_pready = apb_pready_held & rst_apb_n;
  assign apb_pslverr = apb_pslverr_held & rst_apb_n;
  assign apb_prdata = apb_prdata_held & {32{rst_apb_n}};

  // HELD ACCESS
  // Loaded when the access starts and held until the next one, so the core side
  // samples a stable address and data whenever it sees the request.
`ifdef LODM_LOW_POWER
  always_ff @(posedge access_clock) begin
`else
  always_ff @(posedge clk_apb) begin
`endif
    if (start) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

endmodule
