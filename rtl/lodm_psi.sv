// Payload type capture and received MSI check of one slice.
module lodm_psi
  import lodm_pkg::*;
(
  input  logic                 clk_sl,
  input  logic                 reset_n,

  input  logic                 word_header,
  input  logic [1:0]           word_row,
  input  logic [7:0]           word_mfas,     // row 1 byte 6
  input  logic [7:0]           word_psi,      // row 4 byte 14
  input  logic                 in_frame,
  input  logic                 config_valid,
  input  logic [8*SLOTS-1:0]   expected_msi,

  output logic [7:0]           payload_type,
  output logic                 msi_mismatch
);

  localparam logic [7:0] FIRST_MSI = 8'd2;
  localparam logic [7:0] LAST_MSI = 8'(SLOTS + 1);

  logic             mfas_take;
  logic             psi_take;
  logic             type_frame_q;   // MFAS 0 carries the payload type
  logic             msi_frame_q;    // MFAS 2 to 21 carry an MSI byte
  logic [4:0]       msi_slot_q;
  logic [7:0]       payload_type_q;
  logic [SLOTS-1:0] mismatch_q;
  logic [7:0]       expected;

  assign mfas_take = word_header && word_row == 2'd0;
  assign psi_take = word_header && in_frame && word_row == 2'd3;

  // MFAS
  always_ff @(posedge clk_sl) begin
    if (mfas_take) begin
      type_frame_q <= word_mfas == 8'd0;
      msi_frame_q <= word_mfas >= FIRST_MSI && word_mfas <= LAST_MSI;
      msi_slot_q <= 5'(word_mfas - FIRST_MSI);
    end
  end

  // PAYLOAD TYPE
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      payload_type_q <= '0;
    end else if (psi_take && type_frame_q) begin
      payload_type_q <= word_psi;
    end
  end

  // MSI CHECK
  always_comb begin
    expected = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (msi_slot_q == 5'(slot)) begin
        expected = expected_msi[8*slot +: 8];
      end
    end
  end

  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      mismatch_q <= '0;
    end else if (psi_take && msi_frame_q && config_valid) begin
      mismatch_q[msi_slot_q] <= word_psi != expected;
    end
  end

  // OUTPUTS
  assign payload_type = payload_type_q;
  assign msi_mismatch = |mismatch_q;

endmodule
