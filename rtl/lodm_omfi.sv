// OPU multiframe alignment and the slot and round tags of payload words.
module lodm_omfi
  import lodm_pkg::*;
(
  input  logic       clk_sl,
  input  logic       reset_n,
`ifdef LODM_LOW_POWER
  input  logic       scan_en,
`endif

  input  logic       word_header,
  input  logic       word_payload,
  input  logic [1:0] word_row,
  input  logic [4:0] word_omfi,      // row 4 byte 15, bits 4:0
  input  logic       in_frame,

  output logic       in_multiframe,
  output logic       write_frame,    // frame started in multiframe and still is
  output logic [4:0] frame_omfi,
  output logic [4:0] word_slot,
  output logic [9:0] word_round
);

  localparam logic [4:0] LAST_OMFI = 5'(SLOTS - 1);
  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);

  // FIRST WORD OF EACH FRAME
  // Payload word 0 of the frame with OMFI f is word 952 f of the multiframe.
  function automatic logic [14:0] first_word(input int omfi);
    int word;
    word = omfi * ROUNDS;
    return {5'(word % SLOTS), 10'(word / SLOTS)};
  endfunction

  logic       frame_start;
  logic       omfi_check;
  logic [4:0] omfi_q;
  logic [4:0] omfi_next;
  logic       consistent;
  logic       in_multiframe_q;
  logic [2:0] omfi_count_q;
  logic       omfi_limit;
  logic       frame_multiframe_q;
  logic [4:0] slot_q;
  logic [9:0] round_q;
  logic [14:0] first;

  assign frame_start = word_header && word_row == 2'd0;
  assign omfi_check = word_header && in_frame && word_row == 2'd3;

  // PREDICTED OMFI
  assign omfi_next = (omfi_q == LAST_OMFI) ? 5'd0 : omfi_q + 5'd1;
  assign consistent = word_omfi == omfi_q;

`ifdef LODM_LOW_POWER
  // STATE CLOCK
  // Everything but the slot counter loads at the frame start, the OMFI check, the last slot of a round,
  // out of frame and in reset. The round's term is the slot counter alone, a registered superset, because
  // the payload flag comes late.
  logic state_enable;
  logic state_clock;

  assign state_enable = !reset_n || !in_frame || frame_start || omfi_check || slot_q == LAST_SLOT;

  lodm_clock_gate u_state_gate (
    .clk         (clk_sl),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // An unknown enable, before the reset synchronizer has taken the reset, is no fault.
  assert property (@(posedge state_clock)
                   (scan_en || !reset_n || !in_frame || (word_header && (word_row == 2'd0 || word_row == 2'd3))
                    || slot_q == 5'(SLOTS - 1)) !== 1'b0)
    else $error("low-power gate slice_omfi: clock without enable");
`endif

  // Out of multiframe, and on leaving it, the tracker takes the received OMFI as its own.
`ifdef LODM_LOW_POWER
  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      omfi_q <= '0;
    end else if (frame_start) begin
      omfi_q <= omfi_next;
    end else if (omfi_check && !consistent && word_omfi <= LAST_OMFI && (!in_multiframe_q || omfi_limit)) begin
      omfi_q <= word_omfi;
    end
  end

  // MULTIFRAME ALIGNMENT
  // The counter holds the consecutive frames whose OMFI disagrees with the state.
  assign omfi_limit = in_multiframe_q ? omfi_count_q == 3'd4 : omfi_count_q == 3'd1;

`ifdef LODM_LOW_POWER
  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n || !in_frame) begin
      in_multiframe_q <= 1'b0;
      omfi_count_q <= '0;
    end else if (omfi_check) begin
      if (consistent == in_multiframe_q) begin
        omfi_count_q <= '0;
      end else if (omfi_limit) begin
        in_multiframe_q <= !in_multiframe_q;
        omfi_count_q <= '0;
      end else begin
        omfi_count_q <= omfi_count_q + 3'd1;
      end
    end
  end

  // A frame is written only when it starts in multiframe.
`ifdef LODM_LOW_POWER
  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      frame_multiframe_q <= 1'b0;
    end else if (frame_start) begin
      frame_multiframe_q <= in_multiframe_q;
    end
  end

  // SLOT AND ROUND TAGS
  // The counters hold the tag of the next payload word and restart from the table at each frame.
  always_comb begin
    first = '0;
    for (int omfi = 0; omfi < SLOTS; omfi++) begin
      if (omfi_next == 5'(omfi)) begin
        first = first_word(omfi);
      end
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      slot_q <= '0;
    end else if (frame_start) begin
      slot_q <= first[14:10];
    end else if (word_payload) begin
      if (slot_q == LAST_SLOT) begin
        slot_q <= '0;
      end else begin
        slot_q <= slot_q + 5'd1;
      end
    end
  end

  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      round_q <= '0;
    end else if (frame_start) begin
      round_q <= first[9:0];
    end else if (word_payload && slot_q == LAST_SLOT) begin
      round_q <= round_q + 10'd1;
    end
  end
`else
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      slot_q <= '0;
      round_q <= '0;
    end else if (frame_start) begin
      slot_q <= first[14:10];
      round_q <= first[9:0];
    end else if (word_payload) begin
      if (slot_q == LAST_SLOT) begin
        slot_q <= '0;
        round_q <= round_q + 10'd1;
      end else begin
        slot_q <= slot_q + 5'd1;
      end
    end
  end
`endif

  // OUTPUTS
  // The state clears a cycle after the frame is lost, so the output follows the frame at once.
  assign in_multiframe = in_multiframe_q && in_frame;
  assign write_frame = frame_multiframe_q && in_multiframe_q;
  assign frame_omfi = omfi_q;
  assign word_slot = slot_q;
  assign word_round = round_q;

endmodule
