// Read request queue of one engine with its two distinct-client candidates.
module lodm_request_queue
  import lodm_pkg::*;
#(
  parameter int DEPTH = OB_DEPTH
) (
  input  logic       clk_core,
  input  logic       rst_core_n_sync,
`ifdef LODM_LOW_POWER
  input  logic       scan_en,
  output logic       occupied,           // holds a request
`endif

  // from the engine
  input  logic       enqueue_valid,
  input  logic [6:0] enqueue_slot,
  input  logic [4:0] enqueue_client,
  input  logic [9:0] enqueue_round,
  input  logic       flush,
  output logic [3:0] dropped,

  // slice writers: low bits of the round being written, its words written, stopped
  input  logic [3:0][3:0] writing_round,
  input  logic [3:0][4:0] writing_position,
  input  logic [3:0]      writing_stopped,

  // candidates
  output logic       head_valid,
  output logic       head_ready,         // word written, or slice not live
  output logic [7:0] head_bank,
  output logic [6:0] head_address,
  output logic [4:0] head_client,
  output logic [9:0] head_round,
  output logic       second_valid,
  output logic       second_ready,
  output logic [7:0] second_bank,
  output logic [6:0] second_address,
  output logic [4:0] second_client,

  // grants of this cycle
  input  logic       grant_head,
  input  logic       grant_second,
  input  logic       drop_head,          // client squelched
  input  logic       drop_second,
  output logic       grant_void          // the granted word is dropped
);

  localparam int POSITION_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [6:0] slot;
    logic [4:0] client;
    logic [9:0] round;
  } request_t;

  // bank {slice, round[0]} and address {round[2:1], ts} follow from the slot and round
  function automatic logic [7:0] bank_of(input logic [1:0] slice, input logic round_odd);
    return 8'd1 << {slice, round_odd};
  endfunction

  function automatic logic [6:0] address_of(input logic [4:0] ts, input logic [2:1] round_low);
    return {round_low, ts};
  endfunction

  // A word of the round that a slice is writing is read only once it is written. Once a slice that is not live
  // has stopped writing, a word of it that is not written is taken at once and dropped (see the grants below).
  function automatic logic [1:0] state_of(input logic [1:0] slice, input logic [3:0] round_low, input logic [4:0] ts,
                                          input logic [3:0][3:0] writing_round, input logic [3:0][4:0] writing_position,
                                          input logic [3:0] writing_stopped);
    logic written;
    written = (round_low != writing_round[slice]) | (ts < writing_position[slice]);
    return {~written, written | writing_stopped[slice]};
  endfunction

  request_t                 entry [DEPTH];
  request_t                 entry_next [DEPTH];
  request_t                 incoming;
  logic [COUNT_BITS-1:0]    count;
  logic [POSITION_BITS-1:0] second_position;
  logic                     removed;

  assign incoming = '{slot: enqueue_slot, client: enqueue_client, round: enqueue_round};
  assign removed = grant_head | grant_second;

  // COUNT SIDE FLAGS
  logic [COUNT_BITS-1:0] count_less_one;
  logic                  holds_one;
  logic                  holds_two;

  assign count_less_one = count - 1'b1;
  assign holds_one = count != '0;
  assign holds_two = count > COUNT_BITS'(1);

`ifdef LODM_LOW_POWER
  // QUEUE CLOCK
  // The grants are decided too late for a gate enable, so the entries, the
  // count, the head bank and the second candidate take the clock whenever the
  // queue holds or takes a request, and keep their own selects. An empty
  // queue with no request coming keeps its count and its clear valid bit, and
  // nothing reads its other fields.
  logic queue_clock;

  assign occupied = holds_one;

  lodm_clock_gate u_queue_gate (
    .clk         (clk_core),
    .enable      (!rst_core_n_sync | holds_one | enqueue_valid),
    .test_enable (scan_en),
    .gated_clock (queue_clock)
  );

  assert property (@(posedge queue_clock) disable iff (!rst_core_n_sync) !rst_core_n_sync || head_valid || enqueue_valid)
    else $error("low-power gate queue_entries: clock without enable");

`endif
  // ENTRIES
  // Every entry from the removed position on moves down by one, and the new
  // request lands just behind the last kept one.
  logic [DEPTH-1:0] at_count;
  logic [DEPTH-1:0] at_count_less_one;
  logic [DEPTH-1:0] from_second;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] land;
  request_t         entry_above [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      entry_above[i] = entry[i + 1];
    end
    entry_above[DEPTH-1] = entry[DEPTH-1];
    for (int i = 0; i < DEPTH; i++) begin
      at_count[i] = count == COUNT_BITS'(i);
      at_count_less_one[i] = count_less_one == COUNT_BITS'(i);
      from_second[i] = POSITION_BITS'(i) >= second_position;
      shift[i] = grant_head | (grant_second & from_second[i]);
      land[i] = enqueue_valid & (removed ? at_count_less_one[i] : at_count[i]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (land[i]) begin
        entry_next[i] = incoming;
      end else if (shift[i]) begin
        entry_next[i] = entry_above[i];
      end else begin
        entry_next[i] = entry[i];
      end
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge queue_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

`ifdef LODM_LOW_POWER
  // The dropped count, the credits of a flush or of a dropped grant, falls
  // back to zero after it while the queue may be empty, so it stays on the
  // free clock.
  always_ff @(posedge queue_clock) begin
    if (!rst_core_n_sync) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count - COUNT_BITS'(removed) + COUNT_BITS'(enqueue_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      dropped <= '0;
    end else if (flush) begin
      dropped <= 4'(count) - 4'(removed) + 4'(enqueue_valid) + 4'(grant_void);
    end else begin
      dropped <= 4'(grant_void);
    end
  end
`else
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      count <= '0;
      dropped <= '0;
    end else if (flush) begin
      count <= '0;
      dropped <= 4'(count) - 4'(removed) + 4'(enqueue_valid) + 4'(grant_void);
    end else begin
      count <= count - COUNT_BITS'(removed) + COUNT_BITS'(enqueue_valid);
      dropped <= 4'(grant_void);
    end
  end
`endif

  // HEAD
  logic [7:0] head_bank_stay;
  logic [7:0] head_bank_advance;

  logic [1:0] head_state;                    // {void, ready}
  logic [1:0] head_state_stay;
  logic [1:0] head_state_advance;
  logic [1:0] enqueued_state;

  assign head_bank_stay = head_valid ? head_bank : bank_of(enqueue_slot[6:5], enqueue_round[0]);
  assign head_bank_advance = holds_two ? bank_of(entry[1].slot[6:5], entry[1].round[0]) : bank_of(enqueue_slot[6:5], enqueue_round[0]);

  // The head's state is taken again every cycle, since the slice writes on, and for each outcome of the pick
  // before the grant is known. It is a cycle old when used, which only delays a read.
  assign enqueued_state = state_of(enqueue_slot[6:5], enqueue_round[3:0], enqueue_slot[4:0], writing_round, writing_position, writing_stopped);
  assign head_state_stay = head_valid ? state_of(entry[0].slot[6:5], entry[0].round[3:0], entry[0].slot[4:0], writing_round, writing_position, writing_stopped)
                                      : enqueued_state;
  assign head_state_advance = holds_two ? state_of(entry[1].slot[6:5], entry[1].round[3:0], entry[1].slot[4:0], writing_round, writing_position, writing_stopped)
                                        : enqueued_state;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      head_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (removed) begin
      head_valid <= holds_two | enqueue_valid;
    end else begin
      head_valid <= holds_one | enqueue_valid;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge queue_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    head_bank <= grant_head ? head_bank_advance : head_bank_stay;
    head_state <= grant_head ? head_state_advance : head_state_stay;
  end

  assign head_ready = head_state[0];

  assign head_address = address_of(entry[0].slot[4:0], entry[0].round[2:1]);
  assign head_client = entry[0].client;
  assign head_round = entry[0].round;

  // SECOND CANDIDATE
  // Its replacement is prepared for each outcome of the pick before the
  // grant is known: nothing taken, head taken, or second taken.
  typedef struct packed {
    logic                     valid;
    logic [POSITION_BITS-1:0] position;
    logic [7:0]               bank;
    logic [6:0]               address;
    logic [4:0]               client;
    logic [1:0]               slice;
    logic [3:0]               round_low;
  } candidate_t;

  logic [DEPTH-1:0] after_head_taken;
  logic [DEPTH-1:0] after_second_taken;
  logic [DEPTH-1:0] first_after_head;
  logic [DEPTH-1:0] first_after_second;
  logic             new_second_differs;
  logic             new_head_differs;
  candidate_t       enqueued;
  candidate_t       found_after_head;
  candidate_t       found_after_second;
  candidate_t       second_keep;
  candidate_t       second_head_taken;
  candidate_t       second_second_taken;
  candidate_t       second_next;
  candidate_t       second;
  logic [1:0]       second_state;             // {void, ready}
  logic [1:0]       second_state_next;
  logic [1:0]       second_state_keep;
  logic [1:0]       second_state_head_taken;
  logic [1:0]       second_state_second_taken;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      after_head_taken[i] = (i >= 2) && (COUNT_BITS'(i) < count) && (entry[i].client != entry[1].client);
      after_second_taken[i] = (POSITION_BITS'(i) > second_position) && (COUNT_BITS'(i) < count) && (entry[i].client != entry[0].client);
    end
    first_after_head[0] = after_head_taken[0];
    first_after_second[0] = after_second_taken[0];
    for (int i = 1; i < DEPTH; i++) begin
      first_after_head[i] = after_head_taken[i] & ~|(after_head_taken & DEPTH'((1 << i) - 1));
      first_after_second[i] = after_second_taken[i] & ~|(after_second_taken & DEPTH'((1 << i) - 1));
    end
  end

  assign new_second_differs = enqueue_client != entry[0].client;
  assign new_head_differs = enqueue_client != entry[1].client;

  // one-hot selects of the first differing entry
  always_comb begin
    enqueued.valid = enqueue_valid;
    enqueued.position = POSITION_BITS'(count_less_one);
    enqueued.bank = bank_of(enqueue_slot[6:5], enqueue_round[0]);
    enqueued.address = {enqueue_round[2:1], enqueue_slot[4:0]};
    enqueued.client = enqueue_client;
    enqueued.slice = enqueue_slot[6:5];
    enqueued.round_low = enqueue_round[3:0];
    found_after_head = '0;
    found_after_second = '0;
    for (int i = 1; i < DEPTH; i++) begin
      if (first_after_head[i]) begin
        found_after_head = found_after_head | {1'b1, POSITION_BITS'(i - 1), bank_of(entry[i].slot[6:5], entry[i].round[0]), address_of(entry[i].slot[4:0], entry[i].round[2:1]), entry[i].client, entry[i].slot[6:5], entry[i].round[3:0]};
      end
      if (first_after_second[i]) begin
        found_after_second = found_after_second | {1'b1, POSITION_BITS'(i - 1), bank_of(entry[i].slot[6:5], entry[i].round[0]), address_of(entry[i].slot[4:0], entry[i].round[2:1]), entry[i].client, entry[i].slot[6:5], entry[i].round[3:0]};
      end
    end
  end

  always_comb begin
    // nothing taken
    second_keep = second;
    if (!second.valid) begin
      second_keep = enqueued;
      second_keep.valid = enqueue_valid & holds_one & new_second_differs;
      second_keep.position = POSITION_BITS'(count);
    end

    // head taken, entry 1 becomes the head
    if (found_after_head.valid) begin
      second_head_taken = found_after_head;
    end else begin
      second_head_taken = enqueued;
      second_head_taken.valid = enqueue_valid & new_head_differs;
    end
    second_head_taken.valid = second_head_taken.valid & holds_two;

    // second taken, the head stays
    if (found_after_second.valid) begin
      second_second_taken = found_after_second;
    end else begin
      second_second_taken = enqueued;
      second_second_taken.valid = enqueue_valid & new_second_differs;
    end

    // late select by the grant
    if (grant_head) begin
      second_next = second_head_taken;
      second_state_next = second_state_head_taken;
    end else if (grant_second) begin
      second_next = second_second_taken;
      second_state_next = second_state_second_taken;
    end else begin
      second_next = second_keep;
      second_state_next = second_state_keep;
    end
    if (flush) begin
      second_next.valid = 1'b0;
    end
  end

  assign second_state_keep = state_of(second_keep.slice, second_keep.round_low, second_keep.address[4:0], writing_round, writing_position, writing_stopped);
  assign second_state_head_taken = state_of(second_head_taken.slice, second_head_taken.round_low, second_head_taken.address[4:0], writing_round, writing_position, writing_stopped);
  assign second_state_second_taken = state_of(second_second_taken.slice, second_second_taken.round_low, second_second_taken.address[4:0], writing_round, writing_position, writing_stopped);

`ifdef LODM_LOW_POWER
  // A valid second candidate needs two entries, so an empty queue's one is
  // already clear.
  always_ff @(posedge queue_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      second.valid <= 1'b0;
    end else begin
      second.valid <= second_next.valid;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge queue_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    second.position <= second_next.position;
    second.bank <= second_next.bank;
    second.address <= second_next.address;
    second.client <= second_next.client;
    second.slice <= second_next.slice;
    second.round_low <= second_next.round_low;
    second_state <= second_state_next;
  end

  assign second_ready = second_state[0];
  assign grant_void = (grant_head & (head_state[1] | drop_head)) | (grant_second & (second_state[1] | drop_second));

  assign second_valid = second.valid;
  assign second_bank = second.bank;
  assign second_address = second.address;
  assign second_client = second.client;
  assign second_position = second.position;

  // CHECKS
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) !(enqueue_valid && !removed && (count == COUNT_BITS'(DEPTH))));
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) !(grant_head && !head_valid));
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) head_valid == holds_one);
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) !(grant_second && !second_valid));
`ifdef LODM_LOW_POWER
  // The queue gate holds the valid bit of an empty queue's second candidate,
  // which is right only while a valid second candidate means two entries.
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) !(second_valid && !holds_two));
`endif

endmodule
