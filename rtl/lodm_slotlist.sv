// Slot list builder that rewrites an engine's list while the engine waits at a round boundary.
module lodm_slotlist
  import lodm_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n_sync,
  input  logic                  scan_en,

  // configuration
  input  logic [79:0]           map_used,
  input  logic [79:0][6:0]      map_client,
  input  logic [127:0]          client_enable,
  input  logic                  rebuild,

  // engine hold
  output logic [3:0]            list_request,
  input  logic [3:0]            list_held,
  output logic [3:0]            list_done,

  // list writes, one engine at a time
  output logic [3:0]            entry_write,
  output logic [4:0]            entry_index,
  output logic [6:0]            entry_slot,
  output logic                  entry_last,
  output logic [3:0]            client_write,
  output logic [4:0]            client_index,
  output logic [4:0]            client_first,
  output logic                  client_present,
  output logic [3:0]            client_slices,
  output logic                  client_changed,

  // port state
  output logic [3:0]            port_accepted,
  output logic [3:0][3:0]       port_slices,
  output logic [3:0][4:0]       port_slot_count,
  output logic [3:0]            port_rebuilding,

  // JC routing of the lists in place
  output logic [79:0]           jc_target,
  output logic [79:0][6:0]      jc_client
);

  localparam int ENTRIES = MAX_PORT_SLOTS;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] PREPARE = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;

  // lowest set bit of 20, as an index
  function automatic logic [4:0] lowest_of_twenty(input logic [19:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int t = 19; t >= 0; t--) begin
      if (bits[t]) begin
        index = 5'(t);
      end
    end
    return index;
  endfunction

  // lowest set slice of four
  function automatic logic [1:0] lowest_of_four(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (bits[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

  // lowest set bit of 32 at or above a position
  function automatic logic [5:0] next_of_32(input logic [31:0] bits, input logic [5:0] from);
    logic [5:0] found;
    found = 6'd0;
    for (int c = 31; c >= 0; c--) begin
      if (bits[c] && (6'(c) >= from)) begin
        found = {1'b1, 5'(c)};
      end
    end
    return found;
  endfunction

  // SLOT OWNERS
  // Each slot keeps the client whose list holds it, and whether it is that
  // client's last slot. Dirty checks and JC routing both read this table.
  logic [79:0]      owner_valid;
  logic [79:0][6:0] owner_client;
  logic [79:0]      owner_last;

  // SEQUENCE
  logic [2:0]   phase;
  logic [1:0]   port;
  logic [4:0]   scan_client;
  logic         scan_more;
  logic [3:0]   changed;
  logic         again;
  logic [31:0]  visit;
  logic [127:0] robbed;

  // LOADED CLIENT
  logic             loaded;
  logic [1:0]       owner_port;
  logic [4:0]       owner;
  logic [3:0][19:0] mask;
  logic             pending_valid;
  logic [1:0]       pending_slice;
  logic [4:0]       pending_slot;
  logic             listed_any;
  logic [6:0]       fill;
  logic [4:0]       first;
  logic [3:0]       slice_sum;

  // MASKS OF ONE CLIENT
  // New: the used slots of the client being loaded, in the live map, if it
  // is enabled. Old: the slots of the loaded client in the owner table.
  logic [6:0]       new_id;
  logic [6:0]       old_id;
  logic             new_enabled;
  logic [3:0][19:0] new_mask;
  logic [3:0][19:0] old_mask;
  logic [3:0]       new_slices;
  logic [1:0]       new_slice;
  logic [4:0]       new_slot;
  logic             differs;
  logic             occupied;
  logic [3:0]       mask_slices;

  assign new_id = {port, scan_client};
  assign old_id = {owner_port, owner};
  assign new_enabled = client_enable[new_id];

  always_comb begin
    for (int n = 0; n < 80; n++) begin
      new_mask[n / 20][n % 20] = map_used[n] & (map_client[n] == new_id) & new_enabled;
      old_mask[n / 20][n % 20] = owner_valid[n] & (owner_client[n] == old_id);
    end
    for (int s = 0; s < 4; s++) begin
      new_slices[s] = |new_mask[s];
      mask_slices[s] = |mask[s];
    end
    new_slice = lowest_of_four(new_slices);
    new_slot = lowest_of_twenty(new_mask[new_slice]);
  end

  assign differs = (mask != old_mask) | robbed[old_id];
  assign occupied = (|mask) | (|old_mask) | robbed[old_id];

  // SLOT AFTER THE PENDING ONE
  logic [3:0][19:0] after_pending;
  logic [3:0]       after_slices;
  logic             next_any;
  logic [1:0]       next_slice;
  logic [4:0]       next_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 20; t++) begin
        if (2'(s) == pending_slice) begin
          after_pending[s][t] = mask[s][t] & (5'(t) > pending_slot);
        end else begin
          after_pending[s][t] = mask[s][t] & (2'(s) > pending_slice);
        end
      end
      after_slices[s] = |after_pending[s];
    end
    next_any = |after_slices;
    next_slice = lowest_of_four(after_slices);
    next_slot = lowest_of_twenty(after_pending[next_slice]);
  end

  // PASS STEPS
  // A client is loaded with its first slot pending. Each cycle lists the
  // pending slot; the cycle that lists the last one, or finds none, ends the
  // client and loads the next one to visit.
  logic       writing;
  logic       listing;
  logic       ending;
  logic       loading;
  logic       finishing;
  logic       holding;
  logic       check_end;
  logic       prepare_end;
  logic [6:0] fill_next;
  logic [5:0] visit_next;
  logic [5:0] visit_first;
  logic [3:0] changed_next;
  logic [1:0] changed_port;

  assign writing = phase == WRITE;
  assign listing = writing & loaded & pending_valid;
  assign ending = writing & loaded & (~pending_valid | ~next_any);
  assign finishing = writing & ~scan_more & (~loaded | ending);
  assign loading = scan_more & (((phase == CHECK) & ~rebuild) | (phase == PREPARE) | (writing & (~loaded | ending)));
  assign holding = (phase == WAIT) & list_held[port];
  assign check_end = (phase == CHECK) & compared & ~loaded & ~scan_more & ~rebuild;
  assign prepare_end = (phase == PREPARE) & loaded & ~scan_more;
  assign fill_next = fill + 7'(listing);
  assign visit_next = next_of_32(visit, {1'b0, scan_client} + 6'd1);
  assign visit_first = next_of_32(visit, 6'd0);

`ifdef LODM_LOW_POWER
  // PASS CLOCKS
  // A pass runs from a rebuild request back to IDLE, and all its registers hold in IDLE. The list outputs are
  // read by the engines only with their write strobes, so they are clocked only while lists are written.
  logic pass_clock;
  logic visit_clock;
  logic port_clock;
  logic robbed_clock;
  logic write_clock;

  lodm_clock_gate u_pass_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | rebuild | (phase != IDLE)),
    .test_enable (scan_en),
    .gated_clock (pass_clock)
  );

  // Each gate's assertion is off in reset, which is unknown at the start of a four-state run, and takes the
  // sampled reset as an enable too, for the edge at which the reset ends. In a four-state run the rebuild
  // pulse is unknown after a core reset that ends before the APB reset has acted, so only a rebuild known to be
  // low counts against the pass gate.
  assert property (@(posedge pass_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || (rebuild !== 1'b0) || (phase == CHECK) || (phase == PREPARE)
                   || (phase == WAIT) || (phase == WRITE))
    else $error("low-power gate slotlist_pass: clock without enable");

  lodm_clock_gate u_visit_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | ((phase == PREPARE) & loaded)),
    .test_enable (scan_en),
    .gated_clock (visit_clock)
  );

  assert property (@(posedge visit_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || (loaded && (phase == PREPARE)))
    else $error("low-power gate slotlist_visit: clock without enable");

  lodm_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | (writing & ~scan_more)),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  assert property (@(posedge port_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || ((phase == WRITE) && !scan_more))
    else $error("low-power gate slotlist_port: clock without enable");

  lodm_clock_gate u_robbed_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | (writing & loaded)),
    .test_enable (scan_en),
    .gated_clock (robbed_clock)
  );

  assert property (@(posedge robbed_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || ((phase == WRITE) && loaded))
    else $error("low-power gate slotlist_robbed: clock without enable");

  lodm_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | writing),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  assert property (@(posedge write_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || (phase == WRITE))
    else $error("low-power gate slotlist_write: clock without enable");
`endif

  // The compare of a checked client is registered before it marks its port.
  logic       compared;
  logic       compared_differs;
  logic [1:0] compared_port;

`ifdef LODM_LOW_POWER
  always_ff @(posedge pass_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      compared <= 1'b0;
    end else begin
      compared <= (phase == CHECK) & loaded & ~rebuild;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge pass_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    compared_differs <= differs | ~port_accepted[owner_port];
    compared_port <= owner_port;
  end

  always_comb begin
    changed_next = changed;
    if ((phase == CHECK) && compared && compared_differs) begin
      changed_next[compared_port] = 1'b1;
    end
    if (finishing) begin
      changed_next[port] = 1'b0;
    end
    changed_port = lowest_of_four(changed_next);
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge pass_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      phase <= IDLE;
      port <= '0;
      scan_client <= '0;
      scan_more <= 1'b0;
      changed <= '0;
      again <= 1'b0;
      loaded <= 1'b0;
    end else begin
      changed <= changed_next;
      case (phase)
        IDLE: begin
          if (rebuild) begin
            phase <= CHECK;
            port <= '0;
            scan_client <= '0;
            scan_more <= 1'b1;
            loaded <= 1'b0;
            changed <= '0;
          end
        end
        CHECK: begin
          if (rebuild) begin
            port <= '0;
            scan_client <= '0;
            scan_more <= 1'b1;
            loaded <= 1'b0;
            changed <= '0;
          end else if (check_end) begin
            if (|changed_next) begin
              phase <= PREPARE;
              port <= changed_port;
              scan_client <= '0;
              scan_more <= 1'b1;
            end else begin
              phase <= IDLE;
            end
            loaded <= 1'b0;
          end else begin
            loaded <= scan_more;
            scan_client <= scan_client + 5'd1;
            if (scan_client == 5'd31) begin
              port <= port + 2'd1;
              scan_more <= port != 2'd3;
            end
          end
        end
        PREPARE: begin
          again <= again | rebuild;
          if (prepare_end) begin
            phase <= WAIT;
            loaded <= 1'b0;
          end else begin
            loaded <= scan_more;
            scan_client <= scan_client + 5'd1;
            scan_more <= scan_client != 5'd31;
          end
        end
        WAIT: begin
          again <= again | rebuild;
          if (holding) begin
            phase <= WRITE;
            scan_client <= visit_first[4:0];
            scan_more <= visit_first[5];
            loaded <= 1'b0;
          end
        end
        default: begin
          again <= again | rebuild;
          if (loading) begin
            loaded <= 1'b1;
            scan_client <= visit_next[4:0];
            scan_more <= visit_next[5];
          end
          if (finishing) begin
            loaded <= 1'b0;
            scan_client <= '0;
            scan_more <= 1'b1;
            if (|changed_next) begin
              phase <= PREPARE;
              port <= changed_port;
            end else if (again || rebuild || (|robbed)) begin
              phase <= CHECK;
              port <= '0;
              again <= 1'b0;
            end else begin
              phase <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // VISITS
  // A pass visits every client that has slots in the list or in the map, so
  // that no stale list entry stays behind the rewritten ones.
`ifdef LODM_LOW_POWER
  always_ff @(posedge visit_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if ((phase == PREPARE) && loaded) begin
      visit[owner] <= occupied;
    end
  end

  // LOADED CLIENT
`ifdef LODM_LOW_POWER
  always_ff @(posedge pass_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (holding) begin
      fill <= '0;
      slice_sum <= '0;
    end
    if (listing) begin
      pending_valid <= next_any;
      pending_slice <= next_slice;
      pending_slot <= next_slot;
      listed_any <= 1'b1;
      fill <= fill_next;
    end
    if (ending) begin
      slice_sum <= slice_sum | mask_slices;
    end
    if (loading) begin
      owner <= scan_client;
      owner_port <= port;
      mask <= new_mask;
      pending_valid <= |new_slices;
      pending_slice <= new_slice;
      pending_slot <= new_slot;
      listed_any <= 1'b0;
      first <= fill_next[4:0];
    end
  end

  // LIST WRITES
  logic [3:0] port_select;

  assign port_select = 4'd1 << port;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      entry_write <= '0;
      client_write <= '0;
      list_done <= '0;
    end else begin
      entry_write <= port_select & {4{listing & (fill < 7'(ENTRIES))}};
      client_write <= port_select & {4{ending}};
      list_done <= port_select & {4{finishing}};
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge write_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    entry_index <= fill[4:0];
    entry_slot <= {pending_slice, pending_slot};
    entry_last <= ~next_any;
    client_index <= owner;
    client_first <= first;
    client_present <= listed_any | listing;
    client_slices <= mask_slices;
    client_changed <= differs;
  end

  // PORT STATE
  logic [3:0] last_slices;

  assign last_slices = loaded ? mask_slices : 4'd0;

`ifdef LODM_LOW_POWER
  always_ff @(posedge port_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      port_accepted <= '0;
      port_slices <= '0;
      port_slot_count <= '0;
    end else if (finishing) begin
      port_accepted[port] <= fill_next <= 7'(ENTRIES);
      port_slices[port] <= (fill_next <= 7'(ENTRIES)) ? (slice_sum | last_slices) : 4'd0;
      port_slot_count[port] <= (fill_next > 7'd31) ? 5'd31 : fill_next[4:0];
    end
  end

  assign list_request = port_select & {4{phase == WAIT}};
  assign port_rebuilding = changed | {4{(phase == CHECK) | again}};

  // CLAIMED SLOTS
  // A slot listed for one client while the table gives it to another is
  // taken from that other client, which then counts as changed at its own
  // next visit, because the table no longer shows what its list holds.
  logic [3:0][19:0]      valid_grid;
  logic [3:0][19:0][6:0] client_grid;
  logic [31:0]           valid_row;
  logic [31:0][6:0]      client_row;
  logic                  claim_taken;
  logic [6:0]            claim_victim;

  assign valid_grid = owner_valid;
  assign client_grid = owner_client;
  assign valid_row = {12'd0, valid_grid[pending_slice]};
  assign client_row = {84'd0, client_grid[pending_slice]};
  assign claim_victim = client_row[pending_slot];
  assign claim_taken = listing & valid_row[pending_slot] & (claim_victim != old_id);

`ifdef LODM_LOW_POWER
  always_ff @(posedge robbed_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      robbed <= '0;
    end else begin
      if (ending) begin
        robbed[old_id] <= 1'b0;
      end
      if (claim_taken) begin
        robbed[claim_victim] <= 1'b1;
      end
    end
  end

  // OWNER TABLE
  // A slot entry is written at the end of the client that keeps, gains or
  // loses it. The gates open during reset, which clears the valid bits.
  for (genvar n = 0; n < 80; n++) begin : g_owner
    logic owner_enable;
    logic owner_clock;
    logic valid;
    logic [6:0] client;
    logic last;

    assign owner_enable = ~rst_core_n_sync | (ending & (mask[n / 20][n % 20] | old_mask[n / 20][n % 20]));

    lodm_clock_gate u_owner_gate (
      .clk         (clk_core),
      .enable      (owner_enable),
      .test_enable (scan_en),
      .gated_clock (owner_clock)
    );

    always_ff @(posedge owner_clock) begin
      valid <= rst_core_n_sync & mask[n / 20][n % 20];
      client <= old_id;
      last <= listing & (pending_slice == 2'(n / 20)) & (pending_slot == 5'(n % 20));
    end

    assign owner_valid[n] = valid;
    assign owner_client[n] = client;
    assign owner_last[n] = last;
  end

  assign jc_target = owner_valid & owner_last;
  assign jc_client = owner_client;

endmodule
