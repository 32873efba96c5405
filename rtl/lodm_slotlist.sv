// Slot list builder from the slot map and the client enables.
module lodm_slotlist
  import lodm_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n_sync,
  input  logic                       scan_en,

  // configuration
  input  logic [79:0]                map_used,
  input  logic [79:0][6:0]           map_client,
  input  logic [127:0]               client_enable,
  input  logic                       rebuild,

  // lists, one per engine
  input  logic [3:0]                 list_take,
  output logic [3:0]                 list_ready,
  output logic [3:0][25:0][6:0]      list_slot,
  output logic [3:0][31:0][4:0]      list_first,
  output logic [3:0][31:0][4:0]      list_count,
  output logic [3:0][31:0][3:0]      list_slices,
  output logic [3:0][3:0]            list_used_slices,
  output logic [3:0]                 list_accepted,
  output logic [3:0][31:0]           list_dirty,

  // JC routing of the last built map
  output logic [79:0]                jc_target,
  output logic [79:0][6:0]           jc_client,

  // status
  output logic [3:0]                 port_accepted,
  output logic [3:0]                 port_rebuilding,
  output logic [3:0][4:0]            port_slot_count
);

  localparam int ENTRIES = MAX_PORT_SLOTS;
  localparam logic [6:0] LAST_SLOT = 7'd79;
  localparam logic [4:0] LAST_CLIENT = 5'd31;

  // SCAN COUNTERS
  // Every client of every port is scanned against all 80 slots in turn,
  // 2,560 steps, so each list comes out in client order and slot order.
  logic       scanning;
  logic [4:0] client_index;
  logic [6:0] slot_index;
  logic       client_end;
  logic       scan_end;

  assign client_end = scanning & (slot_index == LAST_SLOT);
  assign scan_end = client_end & (client_index == LAST_CLIENT);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      scanning <= 1'b0;
      client_index <= '0;
      slot_index <= '0;
    end else if (rebuild) begin
      scanning <= 1'b1;
      client_index <= '0;
      slot_index <= '0;
    end else if (scanning) begin
      if (scan_end) begin
        scanning <= 1'b0;
      end
      if (client_end) begin
        slot_index <= '0;
        client_index <= client_index + 5'd1;
      end else begin
        slot_index <= slot_index + 7'd1;
      end
    end
  end

  // SLOT UNDER SCAN
  logic [1:0] slice;
  logic [4:0] slot_in_slice;
  logic [6:0] slot_base;
  logic       slot_used;
  logic [6:0] slot_client;
  logic       slot_enabled;
  logic       old_used;
  logic [6:0] old_client;
  logic [79:0]      snapshot_used;
  logic [79:0][6:0] snapshot_client;
  logic [127:0]     snapshot_enable;
  logic [127:0]      used_table;            // slots 80 to 127 read unused
  logic [127:0][6:0] client_table;
  logic [127:0]      old_used_table;
  logic [127:0][6:0] old_client_table;

  assign used_table = {48'd0, map_used};
  assign client_table = {336'd0, map_client};
  assign old_used_table = {48'd0, snapshot_used};
  assign old_client_table = {336'd0, snapshot_client};

  always_comb begin
    if (slot_index >= 7'd60) begin
      slice = 2'd3;
      slot_base = 7'd60;
    end else if (slot_index >= 7'd40) begin
      slice = 2'd2;
      slot_base = 7'd40;
    end else if (slot_index >= 7'd20) begin
      slice = 2'd1;
      slot_base = 7'd20;
    end else begin
      slice = 2'd0;
      slot_base = 7'd0;
    end
  end

  assign slot_in_slice = 5'(slot_index - slot_base);
  assign slot_used = used_table[slot_index];
  assign slot_client = client_table[slot_index];
  assign slot_enabled = client_enable[slot_client];
  assign old_used = old_used_table[slot_index];
  assign old_client = old_client_table[slot_index];

  // PER PORT BUILD
  logic [3:0]       append;
  logic [3:0]       changed;
  logic [3:0][6:0]  fill;
  logic [3:0][6:0]  fill_next;
  logic [3:0][6:0]  client_start;
  logic [3:0][3:0]  client_slices;
  logic [3:0][3:0]  client_slices_next;
  logic [3:0][6:0]  client_last;
  logic [3:0][6:0]  client_last_next;
  logic [3:0]       client_dirty;
  logic [3:0]       client_dirty_next;
  logic [3:0][3:0]  port_slices;
  logic [79:0]      target_build;
  logic [79:0]      target_next;

  always_comb begin
    target_next = target_build;
    for (int p = 0; p < 4; p++) begin
      append[p] = scanning & slot_used & (slot_client == {2'(p), client_index}) & slot_enabled;
      changed[p] = (slot_used & (slot_client == {2'(p), client_index})) != (old_used & (old_client == {2'(p), client_index}));
      fill_next[p] = fill[p] + 7'(append[p]);
      client_slices_next[p] = client_slices[p] | (append[p] ? (4'd1 << slice) : 4'd0);
      client_last_next[p] = append[p] ? slot_index : client_last[p];
      client_dirty_next[p] = client_dirty[p] | changed[p] | (client_enable[{2'(p), client_index}] != snapshot_enable[{2'(p), client_index}]);
      if (client_end && (fill_next[p] != client_start[p])) begin
        target_next[client_last_next[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync || rebuild) begin
      fill <= '0;
      client_start <= '0;
      client_slices <= '0;
      client_last <= '0;
      client_dirty <= '0;
      port_slices <= '0;
      target_build <= '0;
    end else if (scanning) begin
      target_build <= target_next;
      for (int p = 0; p < 4; p++) begin
        fill[p] <= fill_next[p];
        if (client_end) begin
          client_start[p] <= fill_next[p];
          client_slices[p] <= '0;
          client_last[p] <= '0;
          client_dirty[p] <= 1'b0;
          port_slices[p] <= port_slices[p] | client_slices_next[p];
        end else begin
          client_slices[p] <= client_slices_next[p];
          client_last[p] <= client_last_next[p];
          client_dirty[p] <= client_dirty_next[p];
        end
      end
    end
  end

  // LIST ENTRIES
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (append[p] && (fill[p] == 7'(i))) begin
          list_slot[p][i] <= {slice, slot_in_slice};
        end
      end
    end
  end

  // PER CLIENT FIELDS
  // One clock gate per client number serves the same client of all four
  // ports, because they are written in the same step.
  for (genvar c = 0; c < 32; c++) begin : g_client
    logic client_clock;

    lodm_clock_gate u_client_gate (
      .clk         (clk_core),
      .enable      (client_end & (client_index == 5'(c))),
      .test_enable (scan_en),
      .gated_clock (client_clock)
    );

    logic [3:0][4:0] first;
    logic [3:0][4:0] count;
    logic [3:0][3:0] slices;
    logic [3:0]      dirty;

    always_ff @(posedge client_clock) begin
      for (int p = 0; p < 4; p++) begin
        first[p] <= client_start[p][4:0];
        count[p] <= 5'(fill_next[p] - client_start[p]);
        slices[p] <= client_slices_next[p];
        dirty[p] <= client_dirty_next[p];
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_port
      assign list_first[p][c] = first[p];
      assign list_count[p][c] = count[p];
      assign list_slices[p][c] = slices[p];
      assign list_dirty[p][c] = dirty[p];
    end
  end

  // COMMIT
  // The map that was scanned is kept as the reference for the next dirty
  // check and for JC routing. A write during the scan restarts it, so the
  // map at the end of the scan is the one that was built.
  logic commit;
  logic snapshot_clock;

  assign commit = scan_end & ~rebuild;

  lodm_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (commit | ~rst_core_n_sync),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!rst_core_n_sync) begin
      snapshot_used <= '0;
      snapshot_client <= '0;
      snapshot_enable <= '0;
      jc_target <= '0;
    end else begin
      snapshot_used <= map_used;
      snapshot_client <= map_client;
      snapshot_enable <= client_enable;
      jc_target <= target_next;
    end
  end

  assign jc_client = snapshot_client;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      list_ready <= '0;
      list_accepted <= '0;
      list_used_slices <= '0;
      port_slot_count <= '0;
    end else if (rebuild) begin
      list_ready <= '0;
    end else if (commit) begin
      list_ready <= '1;
      for (int p = 0; p < 4; p++) begin
        list_accepted[p] <= fill_next[p] <= 7'(ENTRIES);
        list_used_slices[p] <= (fill_next[p] <= 7'(ENTRIES)) ? (port_slices[p] | client_slices_next[p]) : 4'd0;
        port_slot_count[p] <= (fill_next[p] > 7'd31) ? 5'd31 : fill_next[p][4:0];
      end
    end else begin
      list_ready <= list_ready & ~list_take;
    end
  end

  assign port_accepted = list_accepted;
  assign port_rebuilding = {4{scanning}} | list_ready;

endmodule
