// Synchronizer of one bit into the domain of its clock.
module lodm_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  // Each stage but the last feeds only the next. Constraints find the chain
  // by the name stage_q.
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clock) begin
    stage_q <= {stage_q[STAGES-2:0], data_in};
  end

  assign data_out = stage_q[STAGES-1];

endmodule
