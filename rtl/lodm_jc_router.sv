// Router of slice JC reports to the engines that own the slots.
module lodm_jc_router (
  input  logic                  clk_core,
  input  logic                  rst_core_n_sync,
`ifdef LODM_LOW_POWER
  input  logic                  scan_en,
`endif

  // reports from the slices
  input  logic [3:0]            slice_jc_valid,
  input  logic [3:0][4:0]       slice_jc_ts,
  input  logic [3:0][9:0]       slice_jc_cm,
  input  logic [3:0]            slice_jc_ok,

  // last slot of an enabled client, and the client of each slot
  input  logic [79:0]           slot_target,
  input  logic [79:0][6:0]      slot_client,

  // one report per engine and cycle
  output logic [3:0]            engine_jc_valid,
  output logic [3:0][4:0]       engine_jc_client,
  output logic [3:0][9:0]       engine_jc_cm,
  output logic [3:0]            engine_jc_ok
);

  // SLOT LOOKUP
  logic [3:0]      used;
  logic [3:0][6:0] owner;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      used[s] = 1'b0;
      owner[s] = '0;
      for (int t = 0; t < 20; t++) begin
        if (slice_jc_ts[s] == 5'(t)) begin
          used[s] = slot_target[20*s + t];
          owner[s] = slot_client[20*s + t];
        end
      end
    end
  end

  // PENDING REPORTS
  // One report per slice waits here; reports of one slice come a frame
  // apart, so an engine with several pending takes them in slice order.
  logic [3:0]      pending_valid;
  logic [3:0][6:0] pending_client;
  logic [3:0][9:0] pending_cm;
  logic [3:0]      pending_ok;
  logic [3:0]      served;
  logic [3:0][1:0] chosen;
  logic [3:0]      chosen_valid;

  always_comb begin
    served = '0;
    chosen = '0;
    chosen_valid = '0;
    for (int e = 0; e < 4; e++) begin
      for (int s = 3; s >= 0; s--) begin
        if (pending_valid[s] && (pending_client[s][6:5] == 2'(e))) begin
          chosen[e] = 2'(s);
          chosen_valid[e] = 1'b1;
        end
      end
      if (chosen_valid[e]) begin
        served[chosen[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid & ~served) | (slice_jc_valid & used);
    end
  end

`ifdef LODM_LOW_POWER
  // REPORT CLOCKS
  // The pending reports are clocked only in cycles where a slice reports, and the engine outputs only while a
  // report waits. Outputs are read by the engines only with their valid, so they may hold a served report.
  logic pending_clock;
  logic output_clock;

  lodm_clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | (|slice_jc_valid)),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  // Each gate's assertion is off in reset, which is unknown at the start of a four-state run, and takes the
  // sampled reset as an enable too, for the edge at which the reset ends.
  assert property (@(posedge pending_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || (slice_jc_valid != 4'd0))
    else $error("low-power gate jc_pending: clock without enable");

  lodm_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | (|pending_valid)),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  assert property (@(posedge output_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || (chosen_valid != 4'd0))
    else $error("low-power gate jc_output: clock without enable");

  always_ff @(posedge pending_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    for (int s = 0; s < 4; s++) begin
      if (slice_jc_valid[s] && used[s]) begin
        pending_client[s] <= owner[s];
        pending_cm[s] <= slice_jc_cm[s];
        pending_ok[s] <= slice_jc_ok[s];
      end
    end
  end

  // ENGINE OUTPUTS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      engine_jc_valid <= '0;
    end else begin
      engine_jc_valid <= chosen_valid;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge output_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    for (int e = 0; e < 4; e++) begin
      engine_jc_client[e] <= pending_client[chosen[e]][4:0];
      engine_jc_cm[e] <= pending_cm[chosen[e]];
      engine_jc_ok[e] <= pending_ok[chosen[e]];
    end
  end

endmodule
