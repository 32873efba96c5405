// Register file on the core clock, serving the APB bridge's requests.
module lodm_regs
  import lodm_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,         // synchronized
  input  logic                     scan_en,

  // BRIDGE
  input  logic                     request,            // APB clock domain
  input  logic [9:0]               request_address,
  input  logic                     request_write,
  input  logic [31:0]              request_data,
  output logic                     acknowledge,
  output logic [31:0]              response_data,
  output logic                     response_error,
  output logic                     irq_pending,

  // SLICES
  output logic [SLICES-1:0][159:0] cfg_msi,
  output logic [SLICES-1:0][4:0]   cfg_msi_select,
  output logic [SLICES-1:0]        cfg_enable,
  output logic [SLICES-1:0]        cfg_load,
  input  logic [SLICES-1:0]        sts_in_frame,
  input  logic [SLICES-1:0]        sts_lof,
  input  logic [SLICES-1:0]        sts_in_mf,
  input  logic [SLICES-1:0]        sts_msi_mismatch,
  input  logic [SLICES-1:0][7:0]   sts_pt,
  input  logic [SLICES-1:0][15:0]  sts_bip_count,
  input  logic [SLICES-1:0]        sts_fifo_overflow,
  input  logic [SLICES-1:0][SLOTS-1:0] sts_msi_slot_mismatch,
  input  logic [SLICES-1:0]        sts_msi_mismatch_raised,
  input  logic [SLICES-1:0][15:0]  sts_msi_accepted,
  input  logic [SLICES-1:0]        sts_msi_accepted_valid,
  input  logic [SLICES-1:0][4:0]   sts_msi_accepted_slot,
  input  logic [SLICES-1:0]        rd_live,

  // SLOT LISTS
  output logic [SLICES*SLOTS-1:0]  map_used,
  output logic [SLICES*SLOTS-1:0][6:0] map_client,
  output logic [PORTS*CLIENTS_PER_PORT-1:0] client_enable,
  output logic                     rebuild,
  input  logic [PORTS-1:0]         port_accepted,
  input  logic [PORTS-1:0]         port_rebuilding,
  input  logic [PORTS-1:0][4:0]    port_slot_count,

  // ENGINES
  input  logic [PORTS-1:0]         overrun_pulse,
  input  logic [PORTS-1:0][15:0]   overrun_count,
  input  logic [PORTS-1:0]         jc_error_pulse,
  input  logic [PORTS-1:0][15:0]   jc_error_count
);

  localparam logic [31:0] ID_VALUE = 32'h4C4F_444D;   // "LODM"
  localparam int MSI_WORDS = 5;                       // expected MSI words of a slice
  localparam int IRQ_BITS = 24;
  localparam int SLOT_COUNT = SLICES * SLOTS;
  localparam int CLIENT_COUNT = PORTS * CLIENTS_PER_PORT;
  localparam int SLOT_ROWS = (SLOT_COUNT + 7) / 8;
  localparam int CLIENT_ROWS = CLIENT_COUNT / 8;

  // HANDSHAKE
  logic request_sync;
  logic request_seen;
  logic start;
  logic stage_decode;
  logic stage_access;
  logic stage_select;

  lodm_sync u_sync_request (
    .clock    (clk_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request only starts on a rising edge. The reset value of one keeps a
  // request that was already up when the core reset came from running after it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign start = request_sync && !request_seen;

`ifdef LODM_LOW_POWER
  // ACCESS CLOCK
  // The capture, decode, read and response registers change only from the
  // start of an access to its select stage.
  logic access_clock;

  lodm_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (!rst_core_n || start || stage_decode || stage_access || stage_select),
    .test_enable (scan_en),
    .gated_clock (access_clock)
  );

  // The request is unknown in simulation until the APB reset has acted, which
  // can end after the core reset, so only an enable known to be low fails.
  assert property (@(posedge access_clock) disable iff (!rst_core_n) (!rst_core_n || (request_sync && !request_seen) || stage_decode || stage_access || stage_select) !== 1'b0)
    else $error("low-power gate regs_access: clock without enable");

`endif
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_decode <= 1'b0;
      stage_access <= 1'b0;
      stage_select <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      stage_decode <= start;
      stage_access <= stage_decode;
      stage_select <= stage_access;
      if (stage_select) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ACCESS CAPTURE
  // The bridge holds these from before the request rises until after the
  // acknowledge, so they are sampled here once, on the start.
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;

`ifdef LODM_LOW_POWER
  always_ff @(posedge access_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (start) begin
      access_address <= request_address;
      access_write <= request_write;
    end
  end

  // The write data also clears in reset, because the gated tables load it then.
`ifdef LODM_LOW_POWER
  always_ff @(posedge access_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n) begin
      access_data <= '0;
    end else if (start) begin
      access_data <= request_data;
    end
  end

  // ADDRESS DECODE
  // Tables are selected by a row of eight words and a column within it. The
  // decode is registered, so the wide selects start from flops.
  logic [9:0]             slot_offset;
  logic                   slot_range;
  logic                   client_range;
  logic                   msi_range;
  logic [1:0]             msi_slice;
  logic [SLOT_ROWS-1:0]   slot_row;
  logic [CLIENT_ROWS-1:0] client_row;
  logic [SLICES-1:0]      msi_row;
  logic [7:0]             column;
  logic                   id_hit;
  logic                   irq_status_hit;
  logic                   irq_enable_hit;
  logic                   slice_ctrl_hit;
  logic                   slice_status_hit;
  logic                   port_status_hit;
  logic                   overrun_count_hit;
  logic                   jc_error_count_hit;
  logic                   address_hit;

  assign slot_offset = access_address - 10'h040;
  assign slot_range = access_address >= 10'h040 && slot_offset < 10'(SLOT_COUNT);
  assign client_range = access_address[9:7] == 3'b010;
  assign msi_range = access_address >= 10'h010 && access_address < 10'h030;
  assign msi_slice = 2'(access_address[5:3] - 3'd2);

`ifdef LODM_LOW_POWER
  always_ff @(posedge access_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    for (int r = 0; r < SLOT_ROWS; r++) begin
      slot_row[r] <= slot_range && slot_offset[6:3] == 4'(r);
    end
    for (int r = 0; r < CLIENT_ROWS; r++) begin
      client_row[r] <= client_range && access_address[6:3] == 4'(r);
    end
    for (int s = 0; s < SLICES; s++) begin
      msi_row[s] <= msi_range && msi_slice == 2'(s);
    end
    for (int c = 0; c < 8; c++) begin
      column[c] <= access_address[2:0] == 3'(c);
    end
    id_hit <= access_address == 10'h000;
    irq_status_hit <= access_address == 10'h004;
    irq_enable_hit <= access_address == 10'h005;
    slice_ctrl_hit <= access_address[9:2] == 8'h02;
    slice_status_hit <= access_address[9:2] == 8'h03;
    port_status_hit <= access_address[9:2] == 8'h60;
    overrun_count_hit <= access_address[9:2] == 8'h61;
    jc_error_count_hit <= access_address[9:2] == 8'h62;
  end

  assign address_hit = id_hit || irq_status_hit || irq_enable_hit
                       || slice_ctrl_hit || slice_status_hit || |msi_row || |slot_row || |client_row
                       || port_status_hit || overrun_count_hit || jc_error_count_hit;

  // The four registers of a small group share the two low address bits.
  logic [3:0] small_select;

  assign small_select = column[3:0] | column[7:4];

  // Each slice's MSI group holds its expected words in columns 0 to 4, then the
  // select, the accepted value and the mismatch bits.
  localparam int SELECT_COLUMN = 5;
  localparam int ACCEPTED_COLUMN = 6;
  localparam int MISMATCH_COLUMN = 7;

  logic write_strobe;

  assign write_strobe = stage_access && access_write;

  // CONFIGURATION STORAGE
  // Written one word at a time, so the wide tables sit behind clock gates.
  // Every gate opens during reset, when the tables load the cleared write
  // data. The synchronized reset lasts at least two cycles, which covers
  // clearing the data first.
  logic [SLICES-1:0][MSI_WORDS-1:0][31:0] expected_msi;
  logic [SLICES-1:0] slice_enable;
  logic [SLICES-1:0][4:0] msi_select;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_status;

  for (genvar s = 0; s < SLICES; s++) begin : g_msi_slice
    for (genvar w = 0; w < MSI_WORDS; w++) begin : g_msi_word
      logic gate_enable;
      logic gated_clock;
      logic [31:0] word;

      assign gate_enable = !rst_core_n || (write_strobe && msi_row[s] && column[w]);

      lodm_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        word <= access_data;
      end

      assign expected_msi[s][w] = word;
    end
  end

  for (genvar n = 0; n < SLOT_COUNT; n++) begin : g_slot
    logic gate_enable;
    logic gated_clock;
    logic [7:0] entry;

    assign gate_enable = !rst_core_n || (write_strobe && slot_row[n / 8] && column[n % 8]);

    lodm_clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry <= access_data[7:0];
    end

    assign map_used[n] = entry[7];
    assign map_client[n] = entry[6:0];
  end

  logic irq_enable_gate;
  logic irq_enable_clock;

  assign irq_enable_gate = !rst_core_n || (write_strobe && irq_enable_hit);

  lodm_clock_gate u_clock_gate_irq_enable (
    .clk         (clk_core),
    .enable      (irq_enable_gate),
    .test_enable (scan_en),
    .gated_clock (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    irq_enable <= access_data[IRQ_BITS-1:0];
  end

`ifdef LODM_LOW_POWER
  // The small words are clocked by any write, and by the reset, which clears
  // them.
  logic config_clock;

  lodm_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (!rst_core_n || write_strobe),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  assert property (@(posedge config_clock) disable iff (!rst_core_n) (!rst_core_n || (stage_access && access_write)) !== 1'b0)
    else $error("low-power gate regs_config: clock without enable");

  always_ff @(posedge config_clock) begin
`else
  // Words of a few bits do not pay for a gate.
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n) begin
      slice_enable <= '0;
      msi_select <= '0;
      client_enable <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (write_strobe && slice_ctrl_hit && small_select[s]) begin
          slice_enable[s] <= access_data[0];
        end
        if (write_strobe && msi_row[s] && column[SELECT_COLUMN]) begin
          msi_select[s] <= access_data[4:0];
        end
      end
      for (int c = 0; c < CLIENT_COUNT; c++) begin
        if (write_strobe && client_row[c / 8] && column[c % 8]) begin
          client_enable[c] <= access_data[0];
        end
      end
    end
  end

  // SLICE CONFIGURATION
  // The load follows the write by one cycle, so the slice samples new values.
  // Writes to the read-only columns of the MSI group load nothing.
  logic msi_writable;

  assign msi_writable = !column[ACCEPTED_COLUMN] && !column[MISMATCH_COLUMN];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_load <= '0;
      rebuild <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cfg_load[s] <= write_strobe && ((slice_ctrl_hit && small_select[s]) || (msi_row[s] && msi_writable));
      end
      rebuild <= write_strobe && (|slot_row || |client_row);
    end
  end

  assign cfg_msi = expected_msi;
  assign cfg_msi_select = msi_select;
  assign cfg_enable = slice_enable;

  // INTERRUPT CAUSES
  // The previous values start at what a slice reports while its crossing
  // resets, so a core reset alone raises no cause of its own. The slice
  // reports a rising MSI mismatch bit itself.
  logic [SLICES-1:0] lof_previous;
  logic [SLICES-1:0] live_previous;
  logic [SLICES-1:0] overflow_previous;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lof_previous <= '1;
      live_previous <= '0;
      overflow_previous <= '0;
    end else begin
      lof_previous <= sts_lof;
      live_previous <= rd_live;
      overflow_previous <= sts_fifo_overflow;
    end
  end

  assign irq_set = {sts_fifo_overflow & ~overflow_previous,
                    live_previous & ~rd_live,
                    jc_error_pulse,
                    sts_msi_mismatch_raised,
                    sts_lof & ~lof_previous,
                    overrun_pulse};
  assign irq_clear = (write_strobe && irq_status_hit) ? access_data[IRQ_BITS-1:0] : '0;

  // A cause that arrives with its clearing write stays set.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // READ, FIRST STAGE
  // Each table is reduced to one word and registered. The second stage picks
  // among them.
  logic [7:0]  slot_value;
  logic        client_value;
  logic [31:0] msi_value;
  logic [31:0] small_value;
  logic [7:0]  read_slot;
  logic        read_client;
  logic [31:0] read_msi;
  logic [31:0] read_small;

  always_comb begin
    slot_value = '0;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      if (slot_row[n / 8] && column[n % 8]) begin
        slot_value = slot_value | {map_used[n], map_client[n]};
      end
    end
  end

  always_comb begin
    client_value = 1'b0;
    for (int c = 0; c < CLIENT_COUNT; c++) begin
      if (client_row[c / 8] && column[c % 8]) begin
        client_value = client_value | client_enable[c];
      end
    end
  end

  always_comb begin
    msi_value = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < MSI_WORDS; w++) begin
        if (msi_row[s] && column[w]) begin
          msi_value = msi_value | expected_msi[s][w];
        end
      end
      if (msi_row[s] && column[SELECT_COLUMN]) begin
        msi_value = msi_value | 32'(msi_select[s]);
      end
      if (msi_row[s] && column[ACCEPTED_COLUMN]) begin
        msi_value = msi_value | {3'b000, sts_msi_accepted_slot[s], 7'b0, sts_msi_accepted_valid[s], sts_msi_accepted[s]};
      end
      if (msi_row[s] && column[MISMATCH_COLUMN]) begin
        msi_value = msi_value | 32'(sts_msi_slot_mismatch[s]);
      end
    end
  end

  always_comb begin
    small_value = '0;
    if (id_hit) begin
      small_value = ID_VALUE;
    end
    if (irq_status_hit) begin
      small_value = 32'(irq_status);
    end
    if (irq_enable_hit) begin
      small_value = 32'(irq_enable);
    end
    for (int i = 0; i < 4; i++) begin
      if (small_select[i]) begin
        if (slice_ctrl_hit) begin
          small_value = 32'(slice_enable[i]);
        end
        if (slice_status_hit) begin
          small_value = {sts_bip_count[i], sts_pt[i], 2'b00, sts_fifo_overflow[i],
                         rd_live[i], sts_msi_mismatch[i], sts_in_mf[i], sts_lof[i], sts_in_frame[i]};
        end
        if (port_status_hit) begin
          small_value = {19'b0, port_slot_count[i], 6'b0, port_rebuilding[i], port_accepted[i]};
        end
        if (overrun_count_hit) begin
          small_value = 32'(overrun_count[i]);
        end
        if (jc_error_count_hit) begin
          small_value = 32'(jc_error_count[i]);
        end
      end
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge access_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    read_slot <= slot_value;
    read_client <= client_value;
    read_msi <= msi_value;
    read_small <= small_value;
  end

  // READ, SECOND STAGE
  // Held from the acknowledge until the next access, for the bridge to sample.
`ifdef LODM_LOW_POWER
  always_ff @(posedge access_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (stage_select) begin
      response_data <= 32'(read_slot) | 32'(read_client) | read_msi | read_small;
      response_error <= !address_hit;
    end
  end

endmodule
