// Reset synchronizer: asynchronous assertion, release through two flops of the clock.
module lodm_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The only asynchronous reset of the design. Every other register takes
  // reset_out_n as a synchronous reset.
  logic [1:0] stage_q;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign reset_out_n = stage_q[1];

endmodule
