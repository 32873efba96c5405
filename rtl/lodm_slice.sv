// Slice partition: framing, overhead checks, JC decode and the crossing into the core clock.
module lodm_slice
  import lodm_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                 clk_sl,
  input  logic                 clk_core,
  input  logic                 rst_sl_n,
  input  logic                 rst_core_n,

  // SLICE INPUT
  input  logic [127:0]         in_data,
  input  logic                 in_valid,
  input  logic                 in_sof,

  // BANK WRITE
  output logic [1:0]           bw_we,
  output logic [6:0]           bw_addr,
  output logic [127:0]         bw_data,

  // ROUND PROGRESS
  output logic [9:0]           rd_round,
  output logic                 rd_live,

  // JC REPORT
  output logic                 jc_valid,
  output logic [4:0]           jc_ts,
  output logic [9:0]           jc_cm,
  output logic                 jc_ok,

  // CONFIGURATION
  input  logic [8*SLOTS-1:0]   cfg_msi,
  input  logic [4:0]           cfg_msi_select,
  input  logic                 cfg_enable,
  input  logic                 cfg_load,

  // STATUS
  output logic                 sts_in_frame,
  output logic                 sts_lof,
  output logic                 sts_in_mf,
  output logic                 sts_msi_mismatch,
  output logic [7:0]           sts_pt,
  output logic [15:0]          sts_bip_count,
  output logic                 sts_fifo_overflow,
  output logic [SLOTS-1:0]     sts_msi_slot_mismatch,
  output logic                 sts_msi_mismatch_raised,
  output logic [15:0]          sts_msi_accepted,
  output logic                 sts_msi_accepted_valid,
  output logic [4:0]           sts_msi_accepted_slot,

  // SCAN
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

  // FIFO entry: word, slot, round, then the JC report that rides with the word.
  localparam int ENTRY_BITS = 128 + 5 + 10 + 1 + 5 + 10 + 1;

  // RESETS
  logic rst_sl_sync_n;
  logic rst_core_sync_n;

  lodm_reset_sync u_reset_sync_sl (
    .clock       (clk_sl),
    .reset_in_n  (rst_sl_n),
    .reset_out_n (rst_sl_sync_n)
  );

  lodm_reset_sync u_reset_sync_core (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (rst_core_sync_n)
  );

  // FRAME
  logic [127:0] word_data;
  logic         word_header;
  logic         word_payload;
  logic [1:0]   word_row;
  logic         in_frame;
  logic         loss_of_frame;

  lodm_frame u_frame (
    .clk_sl        (clk_sl),
    .reset_n       (rst_sl_sync_n),
`ifdef LODM_LOW_POWER
    .scan_en       (scan_en),
`endif
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .word_data     (word_data),
    .word_header   (word_header),
    .word_payload  (word_payload),
    .word_row      (word_row),
    .in_frame      (in_frame),
    .loss_of_frame (loss_of_frame)
  );

  // MULTIFRAME AND TAGS
  logic       in_multiframe;
  logic       write_frame;
  logic [4:0] frame_omfi;
  logic [4:0] word_slot;
  logic [9:0] word_round;

  lodm_omfi u_omfi (
    .clk_sl        (clk_sl),
    .reset_n       (rst_sl_sync_n),
`ifdef LODM_LOW_POWER
    .scan_en       (scan_en),
`endif
    .word_header   (word_header),
    .word_payload  (word_payload),
    .word_row      (word_row),
    .word_omfi     (word_data[4:0]),
    .in_frame      (in_frame),
    .in_multiframe (in_multiframe),
    .write_frame   (write_frame),
    .frame_omfi    (frame_omfi),
    .word_slot     (word_slot),
    .word_round    (word_round)
  );

  // BIP-8
  logic [15:0] bip_count;

  lodm_bip u_bip (
    .clk_sl      (clk_sl),
    .reset_n     (rst_sl_sync_n),
`ifdef LODM_LOW_POWER
    .scan_en     (scan_en),
`endif
    .word_data   (word_data),
    .word_header  (word_header),
    .word_payload (word_payload),
    .word_row     (word_row),
    .in_frame    (in_frame),
    .error_count (bip_count)
  );

  // PSI AND MSI
  logic               config_valid;
  logic               config_enable;
  logic [4:0]         config_msi_select;
  logic [8*SLOTS-1:0] config_msi;
  logic [7:0]         payload_type;
  logic               msi_mismatch;
  logic [SLOTS-1:0]   slot_mismatch;
  logic [15:0]        accepted_msi;
  logic               accepted_valid;

  lodm_psi u_psi (
    .clk_sl         (clk_sl),
    .reset_n        (rst_sl_sync_n),
    .scan_en        (scan_en),
    .word_header    (word_header),
    .word_row       (word_row),
    .word_mfas      (word_data[79:72]),
    .word_psi       (word_data[15:8]),
    .in_frame       (in_frame),
    .in_multiframe  (in_multiframe),
    .config_valid   (config_valid),
    .expected_msi   (config_msi),
    .msi_select     (config_msi_select),
    .payload_type   (payload_type),
    .msi_mismatch   (msi_mismatch),
    .slot_mismatch  (slot_mismatch),
    .accepted_msi   (accepted_msi),
    .accepted_valid (accepted_valid)
  );

  // JC DECODE
  logic       report_valid;
  logic [4:0] report_slot;
  logic [9:0] report_cm;
  logic       report_ok;

  lodm_jc u_jc (
    .clk_sl        (clk_sl),
    .reset_n       (rst_sl_sync_n),
    .scan_en       (scan_en),
    .word_header   (word_header),
    .word_payload  (word_payload),
    .word_row      (word_row),
    .word_jc       (word_data[7:0]),
    .frame_omfi    (frame_omfi),
    .in_multiframe (in_multiframe),
    .report_valid  (report_valid),
    .report_slot   (report_slot),
    .report_cm     (report_cm),
    .report_ok     (report_ok)
  );

  // PUSH
  // Only payload words of a frame that started in multiframe enter, and only while the
  // slice holds a valid configuration that enables it.
  logic                  push;
  logic [ENTRY_BITS-1:0] push_data;

  assign push = word_payload && write_frame && in_frame && config_valid && config_enable;
  assign push_data = {word_data, word_slot, word_round, report_valid, report_slot, report_cm, report_ok};

  // CROSSING
  logic                  slice_clear;
  logic                  core_clear;
  logic                  core_handshake_done;
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic                  fifo_overflow;

  lodm_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .WIDTH      (ENTRY_BITS)
  ) u_fifo (
    .write_clock      (clk_sl),
    .write_reset_n    (rst_sl_sync_n),
    .push             (push),
    .push_data        (push_data),
    .write_overflow   (fifo_overflow),
    .write_reset_busy (slice_clear),
    .read_clock       (clk_core),
    .read_reset_n     (rst_core_sync_n),
    .pop_valid        (entry_valid),
    .pop_data         (entry),
    .pop_ready        (1'b1),
    .read_reset_busy  (core_clear),
    .read_reset_done  (core_handshake_done),
    .test_enable      (scan_en)
  );

  // STATUS AND CONFIGURATION
  // The readout slot is the select that the readout was taken with.
  logic                   status_load;
  logic [STATUS_BITS-1:0] status_data;
  logic [STATUS_BITS-1:0] slice_status;

  assign slice_status = {config_msi_select, accepted_valid, accepted_msi, slot_mismatch, fifo_overflow,
                         bip_count, payload_type, msi_mismatch, in_multiframe, loss_of_frame, in_frame};

  lodm_slice_config u_config (
    .scan_en             (scan_en),
    .clk_sl              (clk_sl),
    .slice_clear         (slice_clear),
    .slice_status        (slice_status),
    .config_valid        (config_valid),
    .config_enable       (config_enable),
    .config_msi_select   (config_msi_select),
    .config_msi          (config_msi),
    .clk_core            (clk_core),
    .core_clear          (core_clear),
    .core_handshake_done (core_handshake_done),
    .cfg_msi             (cfg_msi),
    .cfg_msi_select      (cfg_msi_select),
    .cfg_enable          (cfg_enable),
    .cfg_load            (cfg_load),
    .status_load         (status_load),
    .status_data         (status_data)
  );

  // CORE CLOCK
  lodm_writer u_writer (
    .clk_core                (clk_core),
    .clear                   (core_clear),
`ifdef LODM_LOW_POWER
    .scan_en                 (scan_en),
`endif
    .entry_valid             (entry_valid),
    .entry_data              (entry[159:32]),
    .entry_slot              (entry[31:27]),
    .entry_round             (entry[26:17]),
    .entry_jc_valid          (entry[16]),
    .entry_jc_slot           (entry[15:11]),
    .entry_jc_cm             (entry[10:1]),
    .entry_jc_ok             (entry[0]),
    .cfg_enable              (cfg_enable),
    .status_load             (status_load),
    .status_data             (status_data),
    .bw_we                   (bw_we),
    .bw_addr                 (bw_addr),
    .bw_data                 (bw_data),
    .rd_round                (rd_round),
    .rd_live                 (rd_live),
    .jc_valid                (jc_valid),
    .jc_ts                   (jc_ts),
    .jc_cm                   (jc_cm),
    .jc_ok                   (jc_ok),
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
    .sts_msi_accepted_slot   (sts_msi_accepted_slot)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 3'b000;

endmodule
