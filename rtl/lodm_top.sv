// Top of the low-order demultiplexer: slices, slot buffer, read path and registers.
module lodm_top
  import lodm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_sl0,
  input  logic         clk_sl1,
  input  logic         clk_sl2,
  input  logic         clk_sl3,
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_sl0_n,
  input  logic         rst_sl1_n,
  input  logic         rst_sl2_n,
  input  logic         rst_sl3_n,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // SLICE INPUTS
  input  logic [127:0] sl0_data,
  input  logic         sl0_valid,
  input  logic         sl0_sof,
  input  logic [127:0] sl1_data,
  input  logic         sl1_valid,
  input  logic         sl1_sof,
  input  logic [127:0] sl2_data,
  input  logic         sl2_valid,
  input  logic         sl2_sof,
  input  logic [127:0] sl3_data,
  input  logic         sl3_valid,
  input  logic         sl3_sof,

  // FABRIC PORTS
  output logic [127:0] fp0_data,
  output logic         fp0_valid,
  output logic [6:0]   fp0_tag,
  input  logic         fp0_ready,
  output logic [127:0] fp1_data,
  output logic         fp1_valid,
  output logic [6:0]   fp1_tag,
  input  logic         fp1_ready,
  output logic [127:0] fp2_data,
  output logic         fp2_valid,
  output logic [6:0]   fp2_tag,
  input  logic         fp2_ready,
  output logic [127:0] fp3_data,
  output logic         fp3_valid,
  output logic [6:0]   fp3_tag,
  input  logic         fp3_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,             // chains 12 to 16 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // RESETS
  // The slices take the raw resets and synchronize them themselves.
  logic rst_core_n_sync;
  logic rst_apb_n_sync;

  lodm_reset_sync u_reset_sync_core (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (rst_core_n_sync)
  );

  lodm_reset_sync u_reset_sync_apb (
    .clock       (clk_apb),
    .reset_in_n  (rst_apb_n),
    .reset_out_n (rst_apb_n_sync)
  );

  // SLICE SIGNALS
  logic [SLICES-1:0][1:0]       slice_write_enable;
  logic [SLICES-1:0][6:0]       slice_write_address;
  logic [SLICES-1:0][127:0]     slice_write_data;
  logic [SLICES-1:0][9:0]       rd_round;
  logic [SLICES-1:0][4:0]       slice_write_slot;
  logic [SLICES-1:0]            rd_live;
  logic [SLICES-1:0]            slice_jc_valid;
  logic [SLICES-1:0][4:0]       slice_jc_ts;
  logic [SLICES-1:0][9:0]       slice_jc_cm;
  logic [SLICES-1:0]            slice_jc_ok;
  logic [SLICES-1:0][159:0]     cfg_msi;
  logic [SLICES-1:0]            cfg_enable;
  logic [SLICES-1:0]            cfg_load;
  logic [SLICES-1:0]            sts_in_frame;
  logic [SLICES-1:0]            sts_lof;
  logic [SLICES-1:0]            sts_in_mf;
  logic [SLICES-1:0]            sts_msi_mismatch;
  logic [SLICES-1:0][7:0]       sts_pt;
  logic [SLICES-1:0][15:0]      sts_bip_count;
  logic [SLICES-1:0][4:0]       cfg_msi_select;
  logic [SLICES-1:0]            sts_fifo_overflow;
  logic [SLICES-1:0][SLOTS-1:0] sts_msi_slot_mismatch;
  logic [SLICES-1:0]            sts_msi_mismatch_raised;
  logic [SLICES-1:0][15:0]      sts_msi_accepted;
  logic [SLICES-1:0]            sts_msi_accepted_valid;
  logic [SLICES-1:0][4:0]       sts_msi_accepted_slot;

  for (genvar s = 0; s < SLICES; s++) begin : g_write_slot
    assign slice_write_slot[s] = slice_write_address[s][4:0];
  end

  // SLICE PARTITIONS
  // Chain c of slice s is top chain 3s + c.
  lodm_slice u_slice0 (
    .clk_sl                  (clk_sl0),
    .clk_core                (clk_core),
    .rst_sl_n                (rst_sl0_n),
    .rst_core_n              (rst_core_n),
    .in_data                 (sl0_data),
    .in_valid                (sl0_valid),
    .in_sof                  (sl0_sof),
    .bw_we                   (slice_write_enable[0]),
    .bw_addr                 (slice_write_address[0]),
    .bw_data                 (slice_write_data[0]),
    .rd_round                (rd_round[0]),
    .rd_live                 (rd_live[0]),
    .jc_valid                (slice_jc_valid[0]),
    .jc_ts                   (slice_jc_ts[0]),
    .jc_cm                   (slice_jc_cm[0]),
    .jc_ok                   (slice_jc_ok[0]),
    .cfg_msi                 (cfg_msi[0]),
    .cfg_msi_select          (cfg_msi_select[0]),
    .cfg_enable              (cfg_enable[0]),
    .cfg_load                (cfg_load[0]),
    .sts_in_frame            (sts_in_frame[0]),
    .sts_lof                 (sts_lof[0]),
    .sts_in_mf               (sts_in_mf[0]),
    .sts_msi_mismatch        (sts_msi_mismatch[0]),
    .sts_pt                  (sts_pt[0]),
    .sts_bip_count           (sts_bip_count[0]),
    .sts_fifo_overflow       (sts_fifo_overflow[0]),
    .sts_msi_slot_mismatch   (sts_msi_slot_mismatch[0]),
    .sts_msi_mismatch_raised (sts_msi_mismatch_raised[0]),
    .sts_msi_accepted        (sts_msi_accepted[0]),
    .sts_msi_accepted_valid  (sts_msi_accepted_valid[0]),
    .sts_msi_accepted_slot   (sts_msi_accepted_slot[0]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[2:0]),
    .scan_out                (scan_out[2:0])
  );

  lodm_slice u_slice1 (
    .clk_sl                  (clk_sl1),
    .clk_core                (clk_core),
    .rst_sl_n                (rst_sl1_n),
    .rst_core_n              (rst_core_n),
    .in_data                 (sl1_data),
    .in_valid                (sl1_valid),
    .in_sof                  (sl1_sof),
    .bw_we                   (slice_write_enable[1]),
    .bw_addr                 (slice_write_address[1]),
    .bw_data                 (slice_write_data[1]),
    .rd_round                (rd_round[1]),
    .rd_live                 (rd_live[1]),
    .jc_valid                (slice_jc_valid[1]),
    .jc_ts                   (slice_jc_ts[1]),
    .jc_cm                   (slice_jc_cm[1]),
    .jc_ok                   (slice_jc_ok[1]),
    .cfg_msi                 (cfg_msi[1]),
    .cfg_msi_select          (cfg_msi_select[1]),
    .cfg_enable              (cfg_enable[1]),
    .cfg_load                (cfg_load[1]),
    .sts_in_frame            (sts_in_frame[1]),
    .sts_lof                 (sts_lof[1]),
    .sts_in_mf               (sts_in_mf[1]),
    .sts_msi_mismatch        (sts_msi_mismatch[1]),
    .sts_pt                  (sts_pt[1]),
    .sts_bip_count           (sts_bip_count[1]),
    .sts_fifo_overflow       (sts_fifo_overflow[1]),
    .sts_msi_slot_mismatch   (sts_msi_slot_mismatch[1]),
    .sts_msi_mismatch_raised (sts_msi_mismatch_raised[1]),
    .sts_msi_accepted        (sts_msi_accepted[1]),
    .sts_msi_accepted_valid  (sts_msi_accepted_valid[1]),
    .sts_msi_accepted_slot   (sts_msi_accepted_slot[1]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[5:3]),
    .scan_out                (scan_out[5:3])
  );

  lodm_slice u_slice2 (
    .clk_sl                  (clk_sl2),
    .clk_core                (clk_core),
    .rst_sl_n                (rst_sl2_n),
    .rst_core_n              (rst_core_n),
    .in_data                 (sl2_data),
    .in_valid                (sl2_valid),
    .in_sof                  (sl2_sof),
    .bw_we                   (slice_write_enable[2]),
    .bw_addr                 (slice_write_address[2]),
    .bw_data                 (slice_write_data[2]),
    .rd_round                (rd_round[2]),
    .rd_live                 (rd_live[2]),
    .jc_valid                (slice_jc_valid[2]),
    .jc_ts                   (slice_jc_ts[2]),
    .jc_cm                   (slice_jc_cm[2]),
    .jc_ok                   (slice_jc_ok[2]),
    .cfg_msi                 (cfg_msi[2]),
    .cfg_msi_select          (cfg_msi_select[2]),
    .cfg_enable              (cfg_enable[2]),
    .cfg_load                (cfg_load[2]),
    .sts_in_frame            (sts_in_frame[2]),
    .sts_lof                 (sts_lof[2]),
    .sts_in_mf               (sts_in_mf[2]),
    .sts_msi_mismatch        (sts_msi_mismatch[2]),
    .sts_pt                  (sts_pt[2]),
    .sts_bip_count           (sts_bip_count[2]),
    .sts_fifo_overflow       (sts_fifo_overflow[2]),
    .sts_msi_slot_mismatch   (sts_msi_slot_mismatch[2]),
    .sts_msi_mismatch_raised (sts_msi_mismatch_raised[2]),
    .sts_msi_accepted        (sts_msi_accepted[2]),
    .sts_msi_accepted_valid  (sts_msi_accepted_valid[2]),
    .sts_msi_accepted_slot   (sts_msi_accepted_slot[2]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[8:6]),
    .scan_out                (scan_out[8:6])
  );

  lodm_slice u_slice3 (
    .clk_sl                  (clk_sl3),
    .clk_core                (clk_core),
    .rst_sl_n                (rst_sl3_n),
    .rst_core_n              (rst_core_n),
    .in_data                 (sl3_data),
    .in_valid                (sl3_valid),
    .in_sof                  (sl3_sof),
    .bw_we                   (slice_write_enable[3]),
    .bw_addr                 (slice_write_address[3]),
    .bw_data                 (slice_write_data[3]),
    .rd_round                (rd_round[3]),
    .rd_live                 (rd_live[3]),
    .jc_valid                (slice_jc_valid[3]),
    .jc_ts                   (slice_jc_ts[3]),
    .jc_cm                   (slice_jc_cm[3]),
    .jc_ok                   (slice_jc_ok[3]),
    .cfg_msi                 (cfg_msi[3]),
    .cfg_msi_select          (cfg_msi_select[3]),
    .cfg_enable              (cfg_enable[3]),
    .cfg_load                (cfg_load[3]),
    .sts_in_frame            (sts_in_frame[3]),
    .sts_lof                 (sts_lof[3]),
    .sts_in_mf               (sts_in_mf[3]),
    .sts_msi_mismatch        (sts_msi_mismatch[3]),
    .sts_pt                  (sts_pt[3]),
    .sts_bip_count           (sts_bip_count[3]),
    .sts_fifo_overflow       (sts_fifo_overflow[3]),
    .sts_msi_slot_mismatch   (sts_msi_slot_mismatch[3]),
    .sts_msi_mismatch_raised (sts_msi_mismatch_raised[3]),
    .sts_msi_accepted        (sts_msi_accepted[3]),
    .sts_msi_accepted_valid  (sts_msi_accepted_valid[3]),
    .sts_msi_accepted_slot   (sts_msi_accepted_slot[3]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[11:9]),
    .scan_out                (scan_out[11:9])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[16:12] = 5'b00000;

  // SLOT BUFFER
  // Bank 2s + 1 holds the odd rounds of slice s, bank 2s the even rounds.
  logic [7:0]            bank_read_enable;
  logic [7:0][6:0]       bank_read_address;
  logic [7:0][127:0]     bank_read_data;

  // REGISTER-FILE PORT CLOCKS
  // In the low-power derivative each bank port is clocked only on the cycles that its enable is set. The gate
  // takes the very register that drives the macros' own enables, so the gate and the macros never disagree.
`ifdef LODM_LOW_POWER
  logic [7:0] bank_write_clock;
  logic [7:0] bank_read_clock;

  for (genvar b = 0; b < 8; b++) begin : g_bank_gate
    lodm_clock_gate u_write_gate (
      .clk         (clk_core),
      .enable      (slice_write_enable[b / 2][b % 2]),
      .test_enable (scan_en),
      .gated_clock (bank_write_clock[b])
    );

    lodm_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (bank_read_enable[b]),
      .test_enable (scan_en),
      .gated_clock (bank_read_clock[b])
    );
  end

`define LODM_BANK_WRITE_CLOCK(b) bank_write_clock[b]
`define LODM_BANK_READ_CLOCK(b) bank_read_clock[b]
`else
`define LODM_BANK_WRITE_CLOCK(b) clk_core
`define LODM_BANK_READ_CLOCK(b) clk_core
`endif

  rf_128x64 u_bank0_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(0)),
    .write_enable  (slice_write_enable[0][0]),
    .write_address (slice_write_address[0]),
    .write_data    (slice_write_data[0][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(0)),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0][63:0])
  );

  rf_128x64 u_bank0_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(0)),
    .write_enable  (slice_write_enable[0][0]),
    .write_address (slice_write_address[0]),
    .write_data    (slice_write_data[0][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(0)),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0][127:64])
  );

  rf_128x64 u_bank1_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(1)),
    .write_enable  (slice_write_enable[0][1]),
    .write_address (slice_write_address[0]),
    .write_data    (slice_write_data[0][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(1)),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1][63:0])
  );

  rf_128x64 u_bank1_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(1)),
    .write_enable  (slice_write_enable[0][1]),
    .write_address (slice_write_address[0]),
    .write_data    (slice_write_data[0][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(1)),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1][127:64])
  );

  rf_128x64 u_bank2_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(2)),
    .write_enable  (slice_write_enable[1][0]),
    .write_address (slice_write_address[1]),
    .write_data    (slice_write_data[1][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(2)),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2][63:0])
  );

  rf_128x64 u_bank2_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(2)),
    .write_enable  (slice_write_enable[1][0]),
    .write_address (slice_write_address[1]),
    .write_data    (slice_write_data[1][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(2)),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2][127:64])
  );

  rf_128x64 u_bank3_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(3)),
    .write_enable  (slice_write_enable[1][1]),
    .write_address (slice_write_address[1]),
    .write_data    (slice_write_data[1][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(3)),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3][63:0])
  );

  rf_128x64 u_bank3_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(3)),
    .write_enable  (slice_write_enable[1][1]),
    .write_address (slice_write_address[1]),
    .write_data    (slice_write_data[1][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(3)),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3][127:64])
  );

  rf_128x64 u_bank4_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(4)),
    .write_enable  (slice_write_enable[2][0]),
    .write_address (slice_write_address[2]),
    .write_data    (slice_write_data[2][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(4)),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4][63:0])
  );

  rf_128x64 u_bank4_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(4)),
    .write_enable  (slice_write_enable[2][0]),
    .write_address (slice_write_address[2]),
    .write_data    (slice_write_data[2][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(4)),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4][127:64])
  );

  rf_128x64 u_bank5_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(5)),
    .write_enable  (slice_write_enable[2][1]),
    .write_address (slice_write_address[2]),
    .write_data    (slice_write_data[2][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(5)),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5][63:0])
  );

  rf_128x64 u_bank5_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(5)),
    .write_enable  (slice_write_enable[2][1]),
    .write_address (slice_write_address[2]),
    .write_data    (slice_write_data[2][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(5)),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5][127:64])
  );

  rf_128x64 u_bank6_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(6)),
    .write_enable  (slice_write_enable[3][0]),
    .write_address (slice_write_address[3]),
    .write_data    (slice_write_data[3][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(6)),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6][63:0])
  );

  rf_128x64 u_bank6_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(6)),
    .write_enable  (slice_write_enable[3][0]),
    .write_address (slice_write_address[3]),
    .write_data    (slice_write_data[3][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(6)),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6][127:64])
  );

  rf_128x64 u_bank7_lo (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(7)),
    .write_enable  (slice_write_enable[3][1]),
    .write_address (slice_write_address[3]),
    .write_data    (slice_write_data[3][63:0]),
    .read_clock    (`LODM_BANK_READ_CLOCK(7)),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7][63:0])
  );

  rf_128x64 u_bank7_hi (
    .write_clock   (`LODM_BANK_WRITE_CLOCK(7)),
    .write_enable  (slice_write_enable[3][1]),
    .write_address (slice_write_address[3]),
    .write_data    (slice_write_data[3][127:64]),
    .read_clock    (`LODM_BANK_READ_CLOCK(7)),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7][127:64])
  );

`undef LODM_BANK_WRITE_CLOCK
`undef LODM_BANK_READ_CLOCK

  // SLOT LISTS
  logic [SLICES*SLOTS-1:0]       map_used;
  logic [SLICES*SLOTS-1:0][6:0]  map_client;
  logic [PORTS*CLIENTS_PER_PORT-1:0] client_enable;
  logic                          rebuild;
  logic [PORTS-1:0]              list_request;
  logic [PORTS-1:0]              list_held;
  logic [PORTS-1:0]              list_done;
  logic [PORTS-1:0]              entry_write;
  logic [4:0]                    entry_index;
  logic [6:0]                    entry_slot;
  logic                          entry_last;
  logic [PORTS-1:0]              client_write;
  logic [4:0]                    client_index;
  logic [4:0]                    client_first;
  logic                          client_present;
  logic [3:0]                    client_slices;
  logic                          client_changed;
  logic [PORTS-1:0]              port_accepted;
  logic [PORTS-1:0][3:0]         port_slices;
  logic [PORTS-1:0]              port_rebuilding;
  logic [PORTS-1:0][4:0]         port_slot_count;
  logic [SLICES*SLOTS-1:0]       jc_target;
  logic [SLICES*SLOTS-1:0][6:0]  jc_client;

  lodm_slotlist u_slotlist (
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
    .scan_en          (scan_en),
    .map_used         (map_used),
    .map_client       (map_client),
    .client_enable    (client_enable),
    .rebuild          (rebuild),
    .list_request     (list_request),
    .list_held        (list_held),
    .list_done        (list_done),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .entry_slot       (entry_slot),
    .entry_last       (entry_last),
    .client_write     (client_write),
    .client_index     (client_index),
    .client_first     (client_first),
    .client_present   (client_present),
    .client_slices    (client_slices),
    .client_changed   (client_changed),
    .port_accepted    (port_accepted),
    .port_slices      (port_slices),
    .port_slot_count  (port_slot_count),
    .port_rebuilding  (port_rebuilding),
    .jc_target        (jc_target),
    .jc_client        (jc_client)
  );

  // JC ROUTING
  logic [PORTS-1:0]              engine_jc_valid;
  logic [PORTS-1:0][4:0]         engine_jc_client;
  logic [PORTS-1:0][9:0]         engine_jc_cm;
  logic [PORTS-1:0]              engine_jc_ok;

  lodm_jc_router u_jc_router (
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
`ifdef LODM_LOW_POWER
    .scan_en          (scan_en),
`endif
    .slice_jc_valid   (slice_jc_valid),
    .slice_jc_ts      (slice_jc_ts),
    .slice_jc_cm      (slice_jc_cm),
    .slice_jc_ok      (slice_jc_ok),
    .slot_target      (jc_target),
    .slot_client      (jc_client),
    .engine_jc_valid  (engine_jc_valid),
    .engine_jc_client (engine_jc_client),
    .engine_jc_cm     (engine_jc_cm),
    .engine_jc_ok     (engine_jc_ok)
  );

  // JUSTIFICATION ENGINES
  logic [PORTS-1:0]              enqueue_valid;
  logic [PORTS-1:0][6:0]         enqueue_slot;
  logic [PORTS-1:0][4:0]         enqueue_client;
  logic [PORTS-1:0][9:0]         enqueue_round;
  logic [PORTS-1:0]              queue_flush;
  logic [PORTS-1:0]              queue_valid;
  logic [PORTS-1:0][9:0]         queue_round;
  logic [PORTS-1:0][3:0]         queue_dropped;
  logic [PORTS-1:0]              credit_return;
  logic [PORTS-1:0]              engine_lag_valid;
  logic [PORTS-1:0][7:0]         engine_lag_words;
  logic [PORTS-1:0][31:0]        engine_released;
  logic [PORTS-1:0]              overrun_pulse;
  logic [PORTS-1:0][15:0]        overrun_count;
  logic [PORTS-1:0]              jc_error_pulse;
  logic [PORTS-1:0][15:0]        jc_error_count;

  lodm_engine u_engine0 (
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
    .scan_en          (scan_en),
    .rd_round         (rd_round),
    .bw_we            (slice_write_enable),
    .bw_slot          (slice_write_slot),
    .rd_live          (rd_live),
    .jc_valid         (engine_jc_valid[0]),
    .jc_client        (engine_jc_client[0]),
    .jc_cm            (engine_jc_cm[0]),
    .jc_ok            (engine_jc_ok[0]),
    .list_request     (list_request[0]),
    .list_held        (list_held[0]),
    .list_done        (list_done[0]),
    .entry_write      (entry_write[0]),
    .entry_index      (entry_index),
    .entry_slot       (entry_slot),
    .entry_last       (entry_last),
    .client_write     (client_write[0]),
    .client_index     (client_index),
    .client_first     (client_first),
    .client_present   (client_present),
    .client_slices    (client_slices),
    .client_changed   (client_changed),
    .port_accepted    (port_accepted[0]),
    .port_slices      (port_slices[0]),
    .request_valid    (enqueue_valid[0]),
    .request_slot     (enqueue_slot[0]),
    .request_client   (enqueue_client[0]),
    .request_round    (enqueue_round[0]),
    .queue_flush      (queue_flush[0]),
    .queue_valid      (queue_valid[0]),
    .queue_round      (queue_round[0]),
    .queue_dropped    (queue_dropped[0]),
    .credit_return    (credit_return[0]),
    .client_released  (engine_released[0]),
    .lag_valid        (engine_lag_valid[0]),
    .lag_words        (engine_lag_words[0]),
    .overrun_pulse    (overrun_pulse[0]),
    .overrun_count    (overrun_count[0]),
    .jc_error_pulse   (jc_error_pulse[0]),
    .jc_error_count   (jc_error_count[0])
  );

  lodm_engine u_engine1 (
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
    .scan_en          (scan_en),
    .rd_round         (rd_round),
    .bw_we            (slice_write_enable),
    .bw_slot          (slice_write_slot),
    .rd_live          (rd_live),
    .jc_valid         (engine_jc_valid[1]),
    .jc_client        (engine_jc_client[1]),
    .jc_cm            (engine_jc_cm[1]),
    .jc_ok            (engine_jc_ok[1]),
    .list_request     (list_request[1]),
    .list_held        (list_held[1]),
    .list_done        (list_done[1]),
    .entry_write      (entry_write[1]),
    .entry_index      (entry_index),
    .entry_slot       (entry_slot),
    .entry_last       (entry_last),
    .client_write     (client_write[1]),
    .client_index     (client_index),
    .client_first     (client_first),
    .client_present   (client_present),
    .client_slices    (client_slices),
    .client_changed   (client_changed),
    .port_accepted    (port_accepted[1]),
    .port_slices      (port_slices[1]),
    .request_valid    (enqueue_valid[1]),
    .request_slot     (enqueue_slot[1]),
    .request_client   (enqueue_client[1]),
    .request_round    (enqueue_round[1]),
    .queue_flush      (queue_flush[1]),
    .queue_valid      (queue_valid[1]),
    .queue_round      (queue_round[1]),
    .queue_dropped    (queue_dropped[1]),
    .credit_return    (credit_return[1]),
    .client_released  (engine_released[1]),
    .lag_valid        (engine_lag_valid[1]),
    .lag_words        (engine_lag_words[1]),
    .overrun_pulse    (overrun_pulse[1]),
    .overrun_count    (overrun_count[1]),
    .jc_error_pulse   (jc_error_pulse[1]),
    .jc_error_count   (jc_error_count[1])
  );

  lodm_engine u_engine2 (
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
    .scan_en          (scan_en),
    .rd_round         (rd_round),
    .bw_we            (slice_write_enable),
    .bw_slot          (slice_write_slot),
    .rd_live          (rd_live),
    .jc_valid         (engine_jc_valid[2]),
    .jc_client        (engine_jc_client[2]),
    .jc_cm            (engine_jc_cm[2]),
    .jc_ok            (engine_jc_ok[2]),
    .list_request     (list_request[2]),
    .list_held        (list_held[2]),
    .list_done        (list_done[2]),
    .entry_write      (entry_write[2]),
    .entry_index      (entry_index),
    .entry_slot       (entry_slot),
    .entry_last       (entry_last),
    .client_write     (client_write[2]),
    .client_index     (client_index),
    .client_first     (client_first),
    .client_present   (client_present),
    .client_slices    (client_slices),
    .client_changed   (client_changed),
    .port_accepted    (port_accepted[2]),
    .port_slices      (port_slices[2]),
    .request_valid    (enqueue_valid[2]),
    .request_slot     (enqueue_slot[2]),
    .request_client   (enqueue_client[2]),
    .request_round    (enqueue_round[2]),
    .queue_flush      (queue_flush[2]),
    .queue_valid      (queue_valid[2]),
    .queue_round      (queue_round[2]),
    .queue_dropped    (queue_dropped[2]),
    .credit_return    (credit_return[2]),
    .client_released  (engine_released[2]),
    .lag_valid        (engine_lag_valid[2]),
    .lag_words        (engine_lag_words[2]),
    .overrun_pulse    (overrun_pulse[2]),
    .overrun_count    (overrun_count[2]),
    .jc_error_pulse   (jc_error_pulse[2]),
    .jc_error_count   (jc_error_count[2])
  );

  lodm_engine u_engine3 (
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
    .scan_en          (scan_en),
    .rd_round         (rd_round),
    .bw_we            (slice_write_enable),
    .bw_slot          (slice_write_slot),
    .rd_live          (rd_live),
    .jc_valid         (engine_jc_valid[3]),
    .jc_client        (engine_jc_client[3]),
    .jc_cm            (engine_jc_cm[3]),
    .jc_ok            (engine_jc_ok[3]),
    .list_request     (list_request[3]),
    .list_held        (list_held[3]),
    .list_done        (list_done[3]),
    .entry_write      (entry_write[3]),
    .entry_index      (entry_index),
    .entry_slot       (entry_slot),
    .entry_last       (entry_last),
    .client_write     (client_write[3]),
    .client_index     (client_index),
    .client_first     (client_first),
    .client_present   (client_present),
    .client_slices    (client_slices),
    .client_changed   (client_changed),
    .port_accepted    (port_accepted[3]),
    .port_slices      (port_slices[3]),
    .request_valid    (enqueue_valid[3]),
    .request_slot     (enqueue_slot[3]),
    .request_client   (enqueue_client[3]),
    .request_round    (enqueue_round[3]),
    .queue_flush      (queue_flush[3]),
    .queue_valid      (queue_valid[3]),
    .queue_round      (queue_round[3]),
    .queue_dropped    (queue_dropped[3]),
    .credit_return    (credit_return[3]),
    .client_released  (engine_released[3]),
    .lag_valid        (engine_lag_valid[3]),
    .lag_words        (engine_lag_words[3]),
    .overrun_pulse    (overrun_pulse[3]),
    .overrun_count    (overrun_count[3]),
    .jc_error_pulse   (jc_error_pulse[3]),
    .jc_error_count   (jc_error_count[3])
  );

  // SCHEDULER AND REQUEST QUEUES
  logic [PORTS-1:0]              crossbar_valid;
  logic [PORTS-1:0][7:0]         crossbar_select;
  logic [PORTS-1:0][6:0]         crossbar_tag;

  lodm_scheduler u_scheduler (
    .clk_core          (clk_core),
    .rst_core_n_sync   (rst_core_n_sync),
`ifdef LODM_LOW_POWER
    .scan_en           (scan_en),
`endif
    .enqueue_valid     (enqueue_valid),
    .enqueue_slot      (enqueue_slot),
    .enqueue_client    (enqueue_client),
    .enqueue_round     (enqueue_round),
    .flush             (queue_flush),
    .lag_valid         (engine_lag_valid),
    .lag_words         (engine_lag_words),
    .client_released   (engine_released),
    .rd_round          (rd_round),
    .rd_live           (rd_live),
    .bw_we             (slice_write_enable),
    .bw_slot           (slice_write_slot),
    .queue_valid       (queue_valid),
    .queue_round       (queue_round),
    .queue_dropped     (queue_dropped),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .crossbar_valid    (crossbar_valid),
    .crossbar_select   (crossbar_select),
    .crossbar_tag      (crossbar_tag)
  );

  // READ CROSSBAR
  logic [PORTS-1:0]              port_valid;
  logic [PORTS-1:0][127:0]       port_data;
  logic [PORTS-1:0][6:0]         port_tag;

  lodm_crossbar u_crossbar (
    .clk_core        (clk_core),
    .rst_core_n_sync (rst_core_n_sync),
`ifdef LODM_LOW_POWER
    .scan_en         (scan_en),
`endif
    .bank_data       (bank_read_data),
    .select_valid    (crossbar_valid),
    .select          (crossbar_select),
    .select_tag      (crossbar_tag),
    .port_valid      (port_valid),
    .port_data       (port_data),
    .port_tag        (port_tag)
  );

  // OUTPUT BUFFERS

  lodm_outbuf u_outbuf0 (
    .clk_core        (clk_core),
    .rst_core_n_sync (rst_core_n_sync),
    .scan_en         (scan_en),
    .in_valid        (port_valid[0]),
    .in_data         (port_data[0]),
    .in_tag          (port_tag[0]),
    .fabric_valid    (fp0_valid),
    .fabric_data     (fp0_data),
    .fabric_tag      (fp0_tag),
    .fabric_ready    (fp0_ready),
    .credit_return   (credit_return[0])
  );

  lodm_outbuf u_outbuf1 (
    .clk_core        (clk_core),
    .rst_core_n_sync (rst_core_n_sync),
    .scan_en         (scan_en),
    .in_valid        (port_valid[1]),
    .in_data         (port_data[1]),
    .in_tag          (port_tag[1]),
    .fabric_valid    (fp1_valid),
    .fabric_data     (fp1_data),
    .fabric_tag      (fp1_tag),
    .fabric_ready    (fp1_ready),
    .credit_return   (credit_return[1])
  );

  lodm_outbuf u_outbuf2 (
    .clk_core        (clk_core),
    .rst_core_n_sync (rst_core_n_sync),
    .scan_en         (scan_en),
    .in_valid        (port_valid[2]),
    .in_data         (port_data[2]),
    .in_tag          (port_tag[2]),
    .fabric_valid    (fp2_valid),
    .fabric_data     (fp2_data),
    .fabric_tag      (fp2_tag),
    .fabric_ready    (fp2_ready),
    .credit_return   (credit_return[2])
  );

  lodm_outbuf u_outbuf3 (
    .clk_core        (clk_core),
    .rst_core_n_sync (rst_core_n_sync),
    .scan_en         (scan_en),
    .in_valid        (port_valid[3]),
    .in_data         (port_data[3]),
    .in_tag          (port_tag[3]),
    .fabric_valid    (fp3_valid),
    .fabric_data     (fp3_data),
    .fabric_tag      (fp3_tag),
    .fabric_ready    (fp3_ready),
    .credit_return   (credit_return[3])
  );

  // REGISTERS
  logic         request;
  logic [9:0]   request_address;
  logic         request_write;
  logic [31:0]  request_data;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;
  logic         irq_pending;

  lodm_regs u_regs (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n_sync),
    .scan_en                 (scan_en),
    .request                 (request),
    .request_address         (request_address),
    .request_write           (request_write),
    .request_data            (request_data),
    .acknowledge             (acknowledge),
    .response_data           (response_data),
    .response_error          (response_error),
    .irq_pending             (irq_pending),
    .cfg_msi                 (cfg_msi),
    .cfg_msi_select          (cfg_msi_select),
    .cfg_enable              (cfg_enable),
    .cfg_load                (cfg_load),
    .sts_in_frame            (sts_in_frame),
    .sts_lof                 (sts_lof),
    .sts_in_mf               (sts_in_mf),
    .sts_msi_mismatch        (sts_msi_mismatch),
    .sts_pt                  (sts_pt),
    .sts_bip_count           (sts_bip_count),
    .sts_fifo_overflow       (sts_fifo_overflow),
    .sts_msi_slot_mismatch   (sts_msi_slot_mismatch),
    .sts_msi_mismatch_raised (sts_msi_mismatch_raised),
    .sts_msi_accepted        (sts_msi_accepted),
    .sts_msi_accepted_valid  (sts_msi_accepted_valid),
    .sts_msi_accepted_slot   (sts_msi_accepted_slot),
    .rd_live                 (rd_live),
    .map_used                (map_used),
    .map_client              (map_client),
    .client_enable           (client_enable),
    .rebuild                 (rebuild),
    .port_accepted           (port_accepted),
    .port_rebuilding         (port_rebuilding),
    .port_slot_count         (port_slot_count),
    .overrun_pulse           (overrun_pulse),
    .overrun_count           (overrun_count),
    .jc_error_pulse          (jc_error_pulse),
    .jc_error_count          (jc_error_count)
  );

  // APB BRIDGE
  lodm_apb u_apb (
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_n_sync),
    .rst_core_n      (rst_core_n),
`ifdef LODM_LOW_POWER
    .scan_en         (scan_en),
`endif
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .irq_pending     (irq_pending)
  );

endmodule
