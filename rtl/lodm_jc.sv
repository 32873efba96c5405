// Justification control decode of the slot whose overhead the frame carries.
module lodm_jc
  import lodm_pkg::*;
(
  input  logic       clk_sl,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       word_header,
  input  logic       word_payload,
  input  logic [1:0] word_row,
  input  logic [7:0] word_jc,       // byte 15
  input  logic [4:0] frame_omfi,
  input  logic       in_multiframe,

  output logic       report_valid,  // rides with the current payload word
  output logic [4:0] report_slot,
  output logic [9:0] report_cm,
  output logic       report_ok
);

  localparam logic [13:0] MAX_CM = 14'(ROUNDS);
  localparam logic [9:0] LAST_CM = 10'(ROUNDS);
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

  logic [7:0]       jc1_q;
  logic [7:0]       jc2_q;
  logic [13:0]      field;
  logic             increment;
  logic             decrement;
  logic             decode_take_q;   // JC2 was taken in the previous cycle
  logic [9:0]       expected;
  logic             expected_valid;
  logic [9:0]       expected_q;
  logic             expected_valid_q;
  logic [13:0]      expected_field;
  logic [9:0]       cm_next;
  logic             decode_ok;
  logic             decode_ok_q;
  logic             check_take;
  logic [7:0]       crc;
  logic             crc_good;
  logic             pending_q;
  logic [4:0]       slot_q;
  logic [9:0]       cm_q;
  logic             ok_q;
  logic             state_write_q;
  logic [SLOTS-1:0] state_valid_q;
  logic [9:0]       state_cm [SLOTS];

`ifdef LODM_LOW_POWER
  // DECODE CLOCK
  // The decode registers load at the first three overhead words of a frame, in the cycle after JC2, while
  // a report waits and in reset. The expected Cm loads with JC2 and is used only in the cycle after it.
  logic decode_enable;
  logic decode_clock;

  assign decode_enable = !reset_n || (word_header && word_row != 2'd3) || decode_take_q || pending_q;

  lodm_clock_gate u_decode_gate (
    .clk         (clk_sl),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clock (decode_clock)
  );

  // An unknown enable, before the reset synchronizer has taken the reset, is no fault.
  assert property (@(posedge decode_clock)
                   (scan_en || !reset_n || (word_header && word_row == 2'd0)
                    || (word_header && word_row == 2'd1) || check_take || decode_take_q || pending_q) !== 1'b0)
    else $error("low-power gate slice_jc_decode: clock without enable");

  // STATE VALID CLOCK
  logic state_enable;
  logic state_clock;

  assign state_enable = !reset_n || !in_multiframe || state_write_q;

  lodm_clock_gate u_state_gate (
    .clk         (clk_sl),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  assert property (@(posedge state_clock)
                   (scan_en || !reset_n || !in_multiframe || state_write_q) !== 1'b0)
    else $error("low-power gate slice_jc_state: clock without enable");
`endif

  // JC1 AND JC2
`ifdef LODM_LOW_POWER
  always_ff @(posedge decode_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (word_header && word_row == 2'd0) begin
      jc1_q <= word_jc;
    end
    if (word_header && word_row == 2'd1) begin
      jc2_q <= word_jc;
    end
  end

  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      decode_take_q <= 1'b0;
    end else begin
      decode_take_q <= word_header && word_row == 2'd1;
    end
  end

  // DECODE AFTER JC2
  // The slot's state is compared with JC1 and JC2 well ahead of JC3, so that the
  // report is ready for the first payload word after JC3. The state of the slot
  // is registered every cycle, so the select and the step add take a cycle each.
  assign field = {jc1_q, jc2_q[7:2]};
  assign increment = jc2_q[1] && !jc2_q[0];
  assign decrement = !jc2_q[1] && jc2_q[0];

  always_comb begin
    expected = '0;
    expected_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (frame_omfi == 5'(slot) && state_valid_q[slot]) begin
        expected = state_cm[slot];
        expected_valid = 1'b1;
      end
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge decode_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    expected_q <= expected;
    expected_valid_q <= expected_valid;
  end

  assign expected_field = 14'(expected_q);

  // A step of two signalled by inversion matches neither mask and is bad.
  always_comb begin
    cm_next = field[9:0];
    decode_ok = field <= MAX_CM;
    if (increment) begin
      cm_next = expected_q + 10'd1;
      decode_ok = expected_valid_q && (field ^ JC_INCREMENT_MASK) == expected_field && expected_q < LAST_CM;
    end
    if (decrement) begin
      cm_next = expected_q - 10'd1;
      decode_ok = expected_valid_q && (field ^ JC_DECREMENT_MASK) == expected_field && expected_q != 10'd0;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge decode_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (decode_take_q) begin
      slot_q <= frame_omfi;
      cm_q <= cm_next;
      decode_ok_q <= decode_ok;
    end
  end

  // CRC AT JC3
  assign check_take = word_header && word_row == 2'd2;
  assign crc = crc8(crc8(8'h00, jc1_q), jc2_q);
  assign crc_good = word_jc == crc;

`ifdef LODM_LOW_POWER
  always_ff @(posedge decode_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (check_take) begin
      ok_q <= crc_good && decode_ok_q;
    end
  end

  // The report waits for the next payload word.
`ifdef LODM_LOW_POWER
  always_ff @(posedge decode_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      pending_q <= 1'b0;
    end else if (check_take) begin
      pending_q <= 1'b1;
    end else if (word_payload) begin
      pending_q <= 1'b0;
    end
  end

  // SLOT STATE
  // A good report writes its slot's state in the cycle after JC3. Out of
  // multiframe the slot order is unknown, so every slot is cleared.
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      state_write_q <= 1'b0;
    end else begin
      state_write_q <= check_take && crc_good && decode_ok_q;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n || !in_multiframe) begin
      state_valid_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (state_write_q && slot_q == 5'(slot)) begin
          state_valid_q[slot] <= 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_state
    logic       gate_enable;
    logic       gated_clock;
    logic [9:0] cm;

    assign gate_enable = state_write_q && in_multiframe && slot_q == 5'(slot);

    lodm_clock_gate u_clock_gate (
      .clk         (clk_sl),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      cm <= cm_q;
    end

    assign state_cm[slot] = cm;
  end

  // OUTPUTS
  assign report_valid = pending_q;
  assign report_slot = slot_q;
  assign report_cm = cm_q;
  assign report_ok = ok_q;

endmodule
