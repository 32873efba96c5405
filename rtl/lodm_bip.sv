// SM BIP-8 check of the OPU area of each frame against the frame two later.
module lodm_bip (
  input  logic         clk_sl,
  input  logic         reset_n,

  input  logic [127:0] word_data,
  input  logic         word_header,
  input  logic         word_payload,
  input  logic [1:0]   word_row,
  input  logic         in_frame,

  output logic [15:0]  error_count
);

  logic [7:0]  parity;
  logic [7:0]  parity_q;
  logic        parity_valid_q;
  logic        parity_first_q;   // word 0 of row 1
  logic [7:0]  received_q;       // SM BIP-8 of the frame, in word 0
  logic [7:0]  frame_q;          // running BIP-8 of this frame
  logic        frame_valid_q;
  logic [7:0]  previous_q;       // BIP-8 of the frame before
  logic        previous_valid_q;
  logic [15:0] error_count_q;

  // WORD FOLD
  // Word 0 contributes its OPU bytes 14 and 15 only.
  always_comb begin
    parity = word_data[15:8] ^ word_data[7:0];
    if (!word_header) begin
      for (int byte_index = 0; byte_index < 14; byte_index++) begin
        parity = parity ^ word_data[127-8*byte_index -: 8];
      end
    end
  end

  always_ff @(posedge clk_sl) begin
    parity_q <= parity;
    received_q <= word_data[63:56];
  end

  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      parity_valid_q <= 1'b0;
      parity_first_q <= 1'b0;
    end else begin
      parity_valid_q <= word_header || word_payload;
      parity_first_q <= word_header && word_row == 2'd0;
    end
  end

  // FRAME ACCUMULATION
  // A frame counts only if it was in frame from its FAS on, and the byte that checks it
  // comes two frames later.
  always_ff @(posedge clk_sl) begin
    if (parity_first_q) begin
      frame_q <= parity_q;
      previous_q <= frame_q;
    end else if (parity_valid_q) begin
      frame_q <= frame_q ^ parity_q;
    end
  end

  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      frame_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else if (parity_first_q) begin
      frame_valid_q <= in_frame;
      previous_valid_q <= frame_valid_q;
    end
  end

  // ERRORED FRAMES
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      error_count_q <= '0;
    end else if (parity_first_q && previous_valid_q && in_frame && received_q != previous_q) begin
      error_count_q <= error_count_q + 16'd1;
    end
  end

  assign error_count = error_count_q;

endmodule
