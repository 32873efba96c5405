// Payload type capture, MSI acceptance and the received MSI check of one slice.
module lodm_psi
  import lodm_pkg::*;
(
  input  logic                 clk_sl,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 word_header,
  input  logic [1:0]           word_row,
  input  logic [7:0]           word_mfas,     // row 1 byte 6
  input  logic [7:0]           word_psi,      // row 4 byte 14
  input  logic                 in_frame,
  input  logic                 in_multiframe,
  input  logic                 config_valid,
  input  logic [8*SLOTS-1:0]   expected_msi,
  input  logic [4:0]           msi_select,

  output logic [7:0]           payload_type,
  output logic                 msi_mismatch,
  output logic [SLOTS-1:0]     slot_mismatch,
  output logic [15:0]          accepted_msi,  // of the selected slot, 0 while not valid
  output logic                 accepted_valid
);

  localparam logic [7:0] FIRST_MSI = 8'd2;
  localparam logic [7:0] LAST_MSI = 8'(2 * SLOTS + 1);
  localparam logic [1:0] ACCEPT_COUNT = 2'(MSI_ACCEPT_COUNT);

  logic             mfas_take;
  logic             psi_take;
  logic             msi_frame;
  logic             type_frame_q;   // MFAS 0 carries the payload type
  logic             first_frame_q;  // MFAS 2 + 2ts carries the first MSI byte of slot ts
  logic             second_frame_q; // MFAS 3 + 2ts carries the second
  logic [4:0]       msi_slot_q;
  logic [7:0]       payload_type_q;
  logic [7:0]       first_byte_q;
  logic             first_seen_q;   // the frame before carried a first byte
  logic             msi_take;
  logic [15:0]      received;
  logic [15:0]      candidate;
  logic [1:0]       count;
  logic             repeated;
  logic [1:0]       count_next;
  logic             accept;

  logic [15:0]      candidate_q [SLOTS];
  logic [1:0]       count_q [SLOTS];
  logic [15:0]      accepted_q [SLOTS];
  logic [SLOTS-1:0] accepted_valid_q;

  assign mfas_take = word_header && word_row == 2'd0;
  assign psi_take = word_header && in_frame && word_row == 2'd3;

`ifdef LODM_LOW_POWER
  // CAPTURE CLOCK
  // The MFAS, payload type and MSI byte registers load only at the two overhead words of a frame, out of
  // frame and in reset.
  logic capture_enable;
  logic capture_clock;

  assign capture_enable = !reset_n || !in_frame || mfas_take || psi_take;

  lodm_clock_gate u_capture_gate (
    .clk         (clk_sl),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  // An unknown enable, before the reset synchronizer has taken the reset, is no fault.
  assert property (@(posedge capture_clock)
                   (scan_en || !reset_n || !in_frame
                    || (word_header && (word_row == 2'd0 || word_row == 2'd3))) !== 1'b0)
    else $error("low-power gate slice_psi: clock without enable");
`endif

  // MFAS
  // MFAS 2 + 2ts and 3 + 2ts both give ts as MFAS[5:1] - 1.
  assign msi_frame = word_mfas >= FIRST_MSI && word_mfas <= LAST_MSI;

`ifdef LODM_LOW_POWER
  always_ff @(posedge capture_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (mfas_take) begin
      type_frame_q <= word_mfas == 8'd0;
      first_frame_q <= msi_frame && !word_mfas[0];
      second_frame_q <= msi_frame && word_mfas[0];
      msi_slot_q <= word_mfas[5:1] - 5'd1;
    end
  end

  // PAYLOAD TYPE
`ifdef LODM_LOW_POWER
  always_ff @(posedge capture_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      payload_type_q <= '0;
    end else if (psi_take && type_frame_q) begin
      payload_type_q <= word_psi;
    end
  end

  // MSI BYTES
  // The first byte is held for one frame, and the value is taken at the second.
`ifdef LODM_LOW_POWER
  always_ff @(posedge capture_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (psi_take && first_frame_q) begin
      first_byte_q <= word_psi;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge capture_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n || !in_frame) begin
      first_seen_q <= 1'b0;
    end else if (psi_take) begin
      first_seen_q <= first_frame_q;
    end
  end

  assign msi_take = psi_take && second_frame_q && first_seen_q && in_multiframe;
  assign received = {first_byte_q, word_psi};

  // ACCEPTANCE
  // A value is accepted when it is received in MSI_ACCEPT_COUNT consecutive
  // multiframes. A count of 0 marks an empty candidate.
  always_comb begin
    candidate = '0;
    count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (msi_slot_q == 5'(slot)) begin
        candidate = candidate_q[slot];
        count = count_q[slot];
      end
    end
  end

  assign repeated = count != 2'd0 && received == candidate;

  always_comb begin
    count_next = 2'd1;
    if (repeated && count != ACCEPT_COUNT) begin
      count_next = count + 2'd1;
    end
    if (repeated && count == ACCEPT_COUNT) begin
      count_next = ACCEPT_COUNT;
    end
    if (!reset_n) begin
      count_next = 2'd0;
    end
  end

  assign accept = count_next == ACCEPT_COUNT;

  // Each slot's registers sit behind two gates, one for every reception and one
  // for an acceptance. Both open during the reset to clear the count and the
  // valid bit, while the values themselves need no reset.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic take;
    logic candidate_enable;
    logic candidate_clock;
    logic accepted_enable;
    logic accepted_clock;
    logic [15:0] candidate_value;
    logic [1:0] count_value;
    logic [15:0] accepted_value;
    logic accepted_value_valid;

    assign take = msi_take && msi_slot_q == 5'(slot);
    assign candidate_enable = !reset_n || take;
    assign accepted_enable = !reset_n || (take && accept);

    lodm_clock_gate u_candidate_gate (
      .clk         (clk_sl),
      .enable      (candidate_enable),
      .test_enable (scan_en),
      .gated_clock (candidate_clock)
    );

    lodm_clock_gate u_accepted_gate (
      .clk         (clk_sl),
      .enable      (accepted_enable),
      .test_enable (scan_en),
      .gated_clock (accepted_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidate_value <= received;
      count_value <= count_next;
    end

    always_ff @(posedge accepted_clock) begin
      accepted_value <= received;
      accepted_value_valid <= reset_n;
    end

    assign candidate_q[slot] = candidate_value;
    assign count_q[slot] = count_value;
    assign accepted_q[slot] = accepted_value;
    assign accepted_valid_q[slot] = accepted_value_valid;
  end

  // MISMATCH
  // The expected byte stands for the value {available, port bits 13:7 zero, byte}.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_mismatch[slot] = config_valid && accepted_valid_q[slot]
                            && accepted_q[slot] != {8'h80, expected_msi[8*slot +: 8]};
    end
  end

  // READOUT
  always_comb begin
    accepted_msi = '0;
    accepted_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (msi_select == 5'(slot) && accepted_valid_q[slot]) begin
        accepted_msi = accepted_q[slot];
        accepted_valid = 1'b1;
      end
    end
  end

  // OUTPUTS
  assign payload_type = payload_type_q;
  assign msi_mismatch = |slot_mismatch;

endmodule
