// Justification control decode of the slot whose overhead the frame carries.
module lodm_jc
  import lodm_pkg::*;
(
  input  logic       clk_sl,
  input  logic       reset_n,

  input  logic       word_header,
  input  logic       word_payload,
  input  logic [1:0] word_row,
  input  logic [7:0] word_jc,       // byte 15
  input  logic [4:0] frame_omfi,

  output logic       report_valid,  // rides with the current payload word
  output logic [4:0] report_slot,
  output logic [9:0] report_cm,
  output logic       report_ok
);

  localparam logic [13:0] MAX_CM = 14'(ROUNDS);
  localparam logic [7:0] CRC_POLYNOMIAL = 8'h0D;  // x^8 + x^3 + x^2 + 1

  // CRC-8, most significant bit first
  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] result;
    logic feedback;
    result = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = result[7] ^ data[i];
      result = {result[6:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 8'h00);
    end
    return result;
  endfunction

  logic [7:0]  jc1_q;
  logic [7:0]  jc2_q;
  logic [13:0] cm;
  logic [7:0]  crc;
  logic        pending_q;
  logic [4:0]  slot_q;
  logic [9:0]  cm_q;
  logic        ok_q;

  // JC1 AND JC2
  always_ff @(posedge clk_sl) begin
    if (word_header && word_row == 2'd0) begin
      jc1_q <= word_jc;
    end
    if (word_header && word_row == 2'd1) begin
      jc2_q <= word_jc;
    end
  end

  // DECODE AT JC3
  // II and DI only enter the CRC, because every report carries the whole Cm.
  assign cm = {jc1_q, jc2_q[7:2]};
  assign crc = crc8(crc8(8'h00, jc1_q), jc2_q);

  always_ff @(posedge clk_sl) begin
    if (word_header && word_row == 2'd2) begin
      slot_q <= frame_omfi;
      cm_q <= cm[9:0];
      ok_q <= word_jc == crc && cm <= MAX_CM;
    end
  end

  // The report waits for the next payload word.
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
    end else if (word_header && word_row == 2'd2) begin
      pending_q <= 1'b1;
    end else if (word_payload) begin
      pending_q <= 1'b0;
    end
  end

  // OUTPUTS
  assign report_valid = pending_q;
  assign report_slot = slot_q;
  assign report_cm = cm_q;
  assign report_ok = ok_q;

endmodule
