// Bank writer, round publication, live state and status registers of one slice in the core clock.
module lodm_writer
  import lodm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clear,           // core reset or crossing handshake
`ifdef LODM_LOW_POWER
  input  logic                   scan_en,
`endif

  // FIFO HEAD
  input  logic                   entry_valid,
  input  logic [127:0]           entry_data,
  input  logic [4:0]             entry_slot,
  input  logic [9:0]             entry_round,
  input  logic                   entry_jc_valid,
  input  logic [4:0]             entry_jc_slot,
  input  logic [9:0]             entry_jc_cm,
  input  logic                   entry_jc_ok,

  input  logic                   cfg_enable,
  input  logic                   status_load,
  input  logic [STATUS_BITS-1:0] status_data,

  // BANK WRITE
  output logic [1:0]             bw_we,
  output logic [6:0]             bw_addr,
  output logic [127:0]           bw_data,

  // ROUND PROGRESS
  output logic [9:0]             rd_round,
  output logic                   rd_live,

  // JC REPORT
  output logic                   jc_valid,
  output logic [4:0]             jc_ts,
  output logic [9:0]             jc_cm,
  output logic                   jc_ok,

  // STATUS
  output logic                   sts_in_frame,
  output logic                   sts_lof,
  output logic                   sts_in_mf,
  output logic                   sts_msi_mismatch,
  output logic [7:0]             sts_pt,
  output logic [15:0]            sts_bip_count,
  output logic                   sts_fifo_overflow,
  output logic [SLOTS-1:0]       sts_msi_slot_mismatch,
  output logic                   sts_msi_mismatch_raised,
  output logic [15:0]            sts_msi_accepted,
  output logic                   sts_msi_accepted_valid,
  output logic [4:0]             sts_msi_accepted_slot
);

  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);
  localparam logic [9:0] LAST_ROUND = 10'(ROUNDS - 1);
  localparam logic [5:0] STALL_LAST = 6'(STALL_TIMEOUT - 1);

  // The status reads down while the crossing is cleared: loss of frame, and a readout
  // slot of 31, which is no slot.
  localparam logic [STATUS_BITS-1:0] STATUS_DOWN = {5'd31, (STATUS_BITS-5)'(2)};

  logic [1:0]             bw_we_q;
  logic [6:0]             bw_addr_q;
  logic [127:0]           bw_data_q;
  logic [9:0]             write_round_q;
  logic                   jc_valid_q;
  logic [4:0]             jc_ts_q;
  logic [9:0]             jc_cm_q;
  logic                   jc_ok_q;
  logic                   written;
  logic [4:0]             written_slot;
  logic                   round_end;
  logic [4:0]             expected_slot_q;
  logic [9:0]             expected_round_q;
  logic                   in_order;
  logic [9:0]             rd_round_q;
  logic                   run_q;
  logic                   live_q;
  logic [5:0]             stall_count_q;
  logic                   stall;
  logic                   status_ok;
  logic [STATUS_BITS-1:0] status_q;
  logic [SLOTS-1:0]       mismatch_rise;
  logic                   mismatch_raised_q;

  // BANK WRITE
  // Bank 2s takes even rounds (bit 0), bank 2s + 1 odd rounds (bit 1). The JC result
  // is held low outside a report, so it is never unknown.
  always_ff @(posedge clk_core) begin
    if (clear) begin
      bw_we_q <= '0;
      jc_valid_q <= 1'b0;
      jc_ok_q <= 1'b0;
    end else begin
      bw_we_q <= {entry_valid && entry_round[0], entry_valid && !entry_round[0]};
      jc_valid_q <= entry_valid && entry_jc_valid;
      jc_ok_q <= entry_valid && entry_jc_valid && entry_jc_ok;
    end
  end

  always_ff @(posedge clk_core) begin
    bw_addr_q <= {entry_round[2:1], entry_slot};
    bw_data_q <= entry_data;
    write_round_q <= entry_round;
    jc_ts_q <= entry_jc_slot;
    jc_cm_q <= entry_jc_cm;
  end

  // ROUND ORDER
  // Order is judged on the word that leaves the partition this cycle.
  assign written = bw_we_q != 2'b00;
  assign written_slot = bw_addr_q[4:0];
  assign round_end = written && written_slot == LAST_SLOT;
  assign in_order = written_slot == expected_slot_q && write_round_q == expected_round_q;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      expected_slot_q <= '0;
      expected_round_q <= '0;
    end else if (written) begin
      if (written_slot == LAST_SLOT) begin
        expected_slot_q <= '0;
        expected_round_q <= (write_round_q == LAST_ROUND) ? 10'd0 : write_round_q + 10'd1;
      end else begin
        expected_slot_q <= written_slot + 5'd1;
        expected_round_q <= write_round_q;
      end
    end
  end

  // ROUND PUBLICATION
  // The round is published the cycle after its slot 19 write leaves, when the macro has sampled it.
`ifdef LODM_LOW_POWER
  logic round_enable;
  logic round_clock;

  assign round_enable = clear || round_end;

  lodm_clock_gate u_round_gate (
    .clk         (clk_core),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clock (round_clock)
  );

  // An unknown enable, before the reset synchronizer has taken the reset, is no fault.
  assert property (@(posedge round_clock)
                   (scan_en || clear || (bw_we_q != 2'b00 && bw_addr_q[4:0] == 5'(SLOTS - 1))) !== 1'b0)
    else $error("low-power gate slice_round: clock without enable");

  always_ff @(posedge round_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (clear) begin
      rd_round_q <= '0;
    end else if (round_end) begin
      rd_round_q <= write_round_q;
    end
  end

  // STALL TIMEOUT
  assign stall = stall_count_q == STALL_LAST && !round_end;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      stall_count_q <= '0;
    end else if (round_end) begin
      stall_count_q <= '0;
    end else if (stall_count_q != STALL_LAST) begin
      stall_count_q <= stall_count_q + 6'd1;
    end
  end

  // LIVE STATE
  // A run starts at every slot 0 and lasts while the words come in order.
  assign status_ok = status_q[0] && status_q[2] && cfg_enable;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      run_q <= 1'b0;
    end else if (written) begin
      run_q <= written_slot == 5'd0 || (run_q && in_order);
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      live_q <= 1'b0;
    end else if (!status_ok || stall || (written && !in_order)) begin
      live_q <= 1'b0;
    end else if (round_end && run_q) begin
      live_q <= 1'b1;
    end
  end

  // STATUS
`ifdef LODM_LOW_POWER
  // The status and its interrupt pulse load when a status arrives, in the cycle after a pulse and while
  // cleared. Without a status or a pulse the pulse register would load the 0 that it holds.
  logic status_enable;
  logic status_clock;

  assign status_enable = clear || status_load || mismatch_raised_q;

  lodm_clock_gate u_status_gate (
    .clk         (clk_core),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  assert property (@(posedge status_clock)
                   (scan_en || clear || status_load || mismatch_raised_q) !== 1'b0)
    else $error("low-power gate slice_status: clock without enable");

  always_ff @(posedge status_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (clear) begin
      status_q <= STATUS_DOWN;
    end else if (status_load) begin
      status_q <= status_data;
    end
  end

  // A mismatch bit that rises with a new status raises the slice's interrupt cause.
  assign mismatch_rise = status_data[48:29] & ~status_q[48:29];

`ifdef LODM_LOW_POWER
  always_ff @(posedge status_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (clear) begin
      mismatch_raised_q <= 1'b0;
    end else begin
      mismatch_raised_q <= status_load && |mismatch_rise;
    end
  end

  // OUTPUTS
  assign bw_we = bw_we_q;
  assign bw_addr = bw_addr_q;
  assign bw_data = bw_data_q;
  assign rd_round = rd_round_q;
  assign rd_live = live_q;
  assign jc_valid = jc_valid_q;
  assign jc_ts = jc_ts_q;
  assign jc_cm = jc_cm_q;
  assign jc_ok = jc_ok_q;
  assign sts_in_frame = status_q[0];
  assign sts_lof = status_q[1];
  assign sts_in_mf = status_q[2];
  assign sts_msi_mismatch = status_q[3];
  assign sts_pt = status_q[11:4];
  assign sts_bip_count = status_q[27:12];
  assign sts_fifo_overflow = status_q[28];
  assign sts_msi_slot_mismatch = status_q[48:29];
  assign sts_msi_mismatch_raised = mismatch_raised_q;
  assign sts_msi_accepted = status_q[64:49];
  assign sts_msi_accepted_valid = status_q[65];
  assign sts_msi_accepted_slot = status_q[70:66];

endmodule
