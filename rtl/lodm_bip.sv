// SM BIP-8 check of the OPU area of each frame against the frame two later.
module lodm_bip (
  input  logic         clk_sl,
  input  logic         reset_n,
`ifdef LODM_LOW_POWER
  input  logic         scan_en,
`endif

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

`ifdef LODM_LOW_POWER
  // CHECK CLOCK
  // The received byte is used only in the cycle after word 0 of row 1, and the rest of the check state
  // loads only in that cycle, so both sit behind one gate that opens for those two cycles and in reset.
  logic check_enable;
  logic check_clock;

  assign check_enable = !reset_n || (word_header && word_row == 2'd0) || parity_first_q;

  lodm_clock_gate u_check_gate (
    .clk         (clk_sl),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clock (check_clock)
  );

  // An unknown enable, before the reset synchronizer has taken the reset, is no fault.
  assert property (@(posedge check_clock)
                   (scan_en || !reset_n || (word_header && word_row == 2'd0) || parity_first_q) !== 1'b0)
    else $error("low-power gate slice_bip: clock without enable");

  always_ff @(posedge clk_sl) begin
    parity_q <= parity;
  end

  always_ff @(posedge check_clock) begin
    received_q <= word_data[63:56];
  end
`else
  always_ff @(posedge clk_sl) begin
    parity_q <= parity;
    received_q <= word_data[63:56];
  end
`endif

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
`ifdef LODM_LOW_POWER
  always_ff @(posedge clk_sl) begin
    if (parity_first_q) begin
      frame_q <= parity_q;
    end else if (parity_valid_q) begin
      frame_q <= frame_q ^ parity_q;
    end
  end

  always_ff @(posedge check_clock) begin
    if (parity_first_q) begin
      previous_q <= frame_q;
    end
  end

  always_ff @(posedge check_clock) begin
`else
  always_ff @(posedge clk_sl) begin
    if (parity_first_q) begin
      frame_q <= parity_q;
      previous_q <= frame_q;
    end else if (parity_valid_q) begin
      frame_q <= frame_q ^ parity_q;
    end
  end

  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      frame_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else if (parity_first_q) begin
      frame_valid_q <= in_frame;
      previous_valid_q <= frame_valid_q;
    end
  end

  // ERRORED FRAMES
`ifdef LODM_LOW_POWER
  always_ff @(posedge check_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      error_count_q <= '0;
    end else if (parity_first_q && previous_valid_q && in_frame && received_q != previous_q) begin
      error_count_q <= error_count_q + 16'd1;
    end
  end

  assign error_count = error_count_q;

endmodule
