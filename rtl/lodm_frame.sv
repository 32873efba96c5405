// Input register and frame alignment of one slice.
module lodm_frame
  import lodm_pkg::*;
(
  input  logic         clk_sl,
  input  logic         reset_n,
`ifdef LODM_LOW_POWER
  input  logic         scan_en,
`endif

  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_sof,

  output logic [127:0] word_data,
  output logic         word_header,    // word 0 of a row
  output logic         word_payload,
  output logic [1:0]   word_row,
  output logic         in_frame,
  output logic         loss_of_frame
);

  localparam logic [47:0] FAS = 48'hF6F6_F628_2828;
  localparam logic [7:0] LAST_COLUMN = 8'(ROW_WORDS - 1);

  logic [127:0] data_q;
  logic         valid_q;
  logic         sof_q;
  logic [1:0]   next_row_q;
  logic [7:0]   next_column_q;
  logic         restart;
  logic         header;
  logic         payload;
  logic [1:0]   row;
  logic         frame_check;
  logic         fas_good;
  logic         in_frame_q;
  logic [2:0]   fas_count_q;
  logic         fas_limit;
  logic         period_end_q;
  logic         loss_of_frame_q;
  logic [2:0]   period_count_q;

  // INPUT REGISTER
  // The port budget leaves no room for logic in front of these flops.
  always_ff @(posedge clk_sl) begin
    data_q <= in_data;
    valid_q <= in_valid;
    sof_q <= in_sof;
  end

  // WORD POSITION
  // The counter holds the position that the next valid word takes.
  assign restart = sof_q && !in_frame_q;
  assign header = valid_q && (restart || next_column_q == 8'd0);
  assign payload = valid_q && !restart && next_column_q != 8'd0;
  assign row = restart ? 2'd0 : next_row_q;

  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      next_row_q <= '0;
      next_column_q <= '0;
    end else if (valid_q) begin
      if (restart) begin
        next_row_q <= '0;
        next_column_q <= 8'd1;
      end else if (next_column_q == LAST_COLUMN) begin
        next_row_q <= next_row_q + 2'd1;
        next_column_q <= '0;
      end else begin
        next_column_q <= next_column_q + 8'd1;
      end
    end
  end

  // FRAME ALIGNMENT
  // The counter holds the consecutive frames whose FAS disagrees with the state.
  assign frame_check = header && row == 2'd0;
  assign fas_good = data_q[127:80] == FAS;
  assign fas_limit = in_frame_q ? fas_count_q == 3'd4 : fas_count_q == 3'd1;

`ifdef LODM_LOW_POWER
  // STATE CLOCK
  // The alignment and loss-of-frame state loads only at a frame check, in the cycle after it and in reset.
  logic state_enable;
  logic state_clock;

  assign state_enable = !reset_n || frame_check || period_end_q;

  lodm_clock_gate u_state_gate (
    .clk         (clk_sl),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // An unknown enable, before the reset synchronizer has taken the reset, is no fault.
  assert property (@(posedge state_clock)
                   (scan_en || !reset_n || (header && row == 2'd0) || period_end_q) !== 1'b0)
    else $error("low-power gate slice_frame: clock without enable");

  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      in_frame_q <= 1'b0;
      fas_count_q <= '0;
    end else if (frame_check) begin
      if (fas_good == in_frame_q) begin
        fas_count_q <= '0;
      end else if (fas_limit) begin
        in_frame_q <= !in_frame_q;
        fas_count_q <= '0;
      end else begin
        fas_count_q <= fas_count_q + 3'd1;
      end
    end
  end

  // LOSS OF FRAME
  // Each frame period is judged a cycle after its FAS check, on the state that the check left.
  always_ff @(posedge clk_sl) begin
    if (!reset_n) begin
      period_end_q <= 1'b0;
    end else begin
      period_end_q <= frame_check;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_sl) begin
`endif
    if (!reset_n) begin
      loss_of_frame_q <= 1'b1;
      period_count_q <= '0;
    end else if (period_end_q) begin
      if (in_frame_q != loss_of_frame_q) begin
        period_count_q <= '0;
      end else if (period_count_q == 3'd7) begin
        loss_of_frame_q <= !loss_of_frame_q;
        period_count_q <= '0;
      end else begin
        period_count_q <= period_count_q + 3'd1;
      end
    end
  end

  // OUTPUTS
  assign word_data = data_q;
  assign word_header = header;
  assign word_payload = payload;
  assign word_row = row;
  assign in_frame = in_frame_q;
  assign loss_of_frame = loss_of_frame_q;

endmodule
