// Justification engine of one fabric port.
module lodm_engine
  import lodm_pkg::*;
#(
  parameter int OUTPUT_DEPTH = OB_DEPTH,
  parameter int LEAD_LIMIT = OVERRUN_LEAD,
  parameter int OPERATION_DEPTH = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n_sync,
  input  logic                   scan_en,

  // slice rounds
  input  logic [3:0][9:0]        rd_round,
  input  logic [3:0][1:0]        bw_we,
  input  logic [3:0][4:0]        bw_slot,
  input  logic [3:0]             rd_live,

  // routed JC reports
  input  logic                   jc_valid,
  input  logic [4:0]             jc_client,
  input  logic [9:0]             jc_cm,
  input  logic                   jc_ok,

  // slot list writes from the builder
  input  logic                   list_request,
  output logic                   list_held,
  input  logic                   list_done,
  input  logic                   entry_write,
  input  logic [4:0]             entry_index,
  input  logic [6:0]             entry_slot,
  input  logic                   entry_last,
  input  logic                   client_write,
  input  logic [4:0]             client_index,
  input  logic [4:0]             client_first,
  input  logic                   client_present,
  input  logic [3:0]             client_slices,
  input  logic                   client_changed,
  input  logic                   port_accepted,
  input  logic [3:0]             port_slices,

  // read requests
  output logic                   request_valid,
  output logic [6:0]             request_slot,
  output logic [4:0]             request_client,
  output logic [9:0]             request_round,
  output logic                   queue_flush,
  input  logic                   queue_valid,
  input  logic [9:0]             queue_round,
  input  logic [3:0]             queue_dropped,
  input  logic                   credit_return,

  // status
  output logic [31:0]            client_released,
  output logic                   lag_valid,
  output logic [7:0]             lag_words,
  output logic                   overrun_pulse,
  output logic [15:0]            overrun_count,
  output logic                   jc_error_pulse,
  output logic [15:0]            jc_error_count
);

  localparam int CLIENTS = CLIENTS_PER_PORT;
  localparam logic [9:0] LAST_ROUND = 10'(ROUNDS - 1);
  localparam logic [10:0] ROUNDS_WIDE = 11'(ROUNDS);
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(OPERATION_DEPTH);
  localparam int COUNT_BITS = $clog2(OPERATION_DEPTH + 1);

  // Round order is tested on the plain difference of two rounds, -951 to 951, against two windows, which
  // is (later - earlier) mod 952 in the given range without a second adder.
  localparam logic [10:0] NEGATIVE_HALF = 11'(2048 - (ROUNDS - HALF_ROUNDS) - 1);
  localparam logic [10:0] NEGATIVE_LEAD = 11'(2048 - ROUNDS + LEAD_LIMIT);
  localparam logic [10:0] NEGATIVE_BEYOND = 11'(2048 - ROUNDS + LEAD_LIMIT + 1);

  function automatic logic [10:0] round_difference(input logic [9:0] later, input logic [9:0] earlier);
    return {1'b0, later} - {1'b0, earlier};
  endfunction

  // distance 0 to 475: at or after
  function automatic logic reached(input logic [10:0] difference);
    if (difference[10]) begin
      return difference <= NEGATIVE_HALF;
    end
    return difference < 11'(HALF_ROUNDS);
  endfunction

  // distance 1 to 476: at or after the round that follows
  function automatic logic reached_following(input logic [10:0] difference);
    if (difference[10]) begin
      return difference <= NEGATIVE_HALF + 11'd1;
    end
    return (difference != 11'd0) && (difference <= 11'(HALF_ROUNDS));
  endfunction

  // distance LEAD_LIMIT to 475: an overrun once the slice is late in its next round
  function automatic logic ahead(input logic [10:0] difference);
    if (difference[10]) begin
      return (difference >= NEGATIVE_LEAD) && (difference <= NEGATIVE_HALF);
    end
    return (difference >= 11'(LEAD_LIMIT)) && (difference < 11'(HALF_ROUNDS));
  endfunction

  // distance LEAD_LIMIT + 1 to 475: an overrun
  function automatic logic beyond(input logic [10:0] difference);
    if (difference[10]) begin
      return (difference >= NEGATIVE_BEYOND) && (difference <= NEGATIVE_HALF);
    end
    return (difference > 11'(LEAD_LIMIT)) && (difference < 11'(HALF_ROUNDS));
  endfunction

  // distance 0 to 475, at most 7. 952 is a multiple of 8, so a distance below 8 is the difference's low bits,
  // from a difference of 0 to 7 or of -952 to -945.
  function automatic logic [2:0] level_of(input logic [10:0] difference);
    if (difference[10:3] == 8'd0 || difference[10:3] == 8'(((2048 - ROUNDS) >> 3) & 255)) begin
      return difference[2:0];
    end
    return reached(difference) ? 3'd7 : 3'd0;
  endfunction

  // lead in words: rounds of at most 7 times 20, plus the words of the next round written
  function automatic logic [7:0] words_of(input logic [10:0] difference, input logic [4:0] position);
    logic [2:0] level;
    level = level_of(difference);
    return {1'b0, level, 4'd0} + {3'd0, level, 2'd0} + {3'd0, position};
  endfunction

  function automatic logic [9:0] round_after(input logic [9:0] value);
    return (value == LAST_ROUND) ? 10'd0 : value + 10'd1;
  endfunction

  // lowest set bit, as a binary tree; bit 31 needs no look
  function automatic logic [4:0] lowest_index(input logic [30:0] bits);
    logic [4:0]  index;
    logic [14:0] half;
    logic [6:0]  quarter;
    logic [2:0]  eighth;
    logic        pair_low;
    index[4] = ~|bits[15:0];
    half = index[4] ? bits[30:16] : bits[14:0];
    index[3] = ~|half[7:0];
    quarter = index[3] ? half[14:8] : half[6:0];
    index[2] = ~|quarter[3:0];
    eighth = index[2] ? quarter[6:4] : quarter[2:0];
    index[1] = ~|eighth[1:0];
    pair_low = index[1] ? eighth[2] : eighth[0];
    index[0] = ~pair_low;
    return index;
  endfunction

  // more than one bit set, as a tree
  function automatic logic several_bits(input logic [31:0] bits);
    logic [15:0] any2;
    logic [15:0] many2;
    logic [7:0]  any4;
    logic [7:0]  many4;
    logic [3:0]  any8;
    logic [3:0]  many8;
    logic [1:0]  any16;
    logic [1:0]  many16;
    for (int i = 0; i < 16; i++) begin
      any2[i] = bits[2*i] | bits[2*i+1];
      many2[i] = bits[2*i] & bits[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      any4[i] = any2[2*i] | any2[2*i+1];
      many4[i] = many2[2*i] | many2[2*i+1] | (any2[2*i] & any2[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      any8[i] = any4[2*i] | any4[2*i+1];
      many8[i] = many4[2*i] | many4[2*i+1] | (any4[2*i] & any4[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      any16[i] = any8[2*i] | any8[2*i+1];
      many16[i] = many8[2*i] | many8[2*i+1] | (any8[2*i] & any8[2*i+1]);
    end
    return many16[0] | many16[1] | (any16[0] & any16[1]);
  endfunction

  // INPUT REGISTERS
  logic [3:0][9:0] round_in;
  logic [3:0]      live_in;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      round_in <= '0;
      live_in <= '0;
    end else begin
      round_in <= rd_round;
      live_in <= rd_live;
    end
  end

  // LATE FLAGS
  // A slice is late once its writer has passed slot LATE_SLOT of the round after the published one. The flag
  // follows the slice's bank writes, which the round register of the slice follows by one cycle, and is
  // delayed once more to stand beside round_in.
  // The position counts the words of that round written so far, for the lag below.
  logic [3:0]      late_write;
  logic [3:0]      late_in;
  logic [3:0][4:0] late_position;
  logic [3:0][4:0] late_position_in;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      late_write <= '0;
      late_in <= '0;
      late_position <= '0;
      late_position_in <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (bw_we[s] != 2'b00 && bw_slot[s] == 5'(SLOTS - 1)) begin
          late_write[s] <= 1'b0;
          late_position[s] <= '0;
        end else if (bw_we[s] != 2'b00) begin
          late_position[s] <= bw_slot[s] + 5'd1;
          if (bw_slot[s] >= 5'(LATE_SLOT)) begin
            late_write[s] <= 1'b1;
          end
        end
      end
      late_in <= late_write;
      late_position_in <= late_position;
    end
  end

  // SLOT LIST
  // Written only while the engine is held between rounds with its pipeline
  // empty, so a client's slots never change under a group being expanded.
  logic [25:0][7:0]    entry;               // {last, slice, ts}
  logic [31:0][4:0]    first;
  logic [31:0]         present_bit;
  logic [31:0][3:0]    slices;

  for (genvar i = 0; i < 26; i++) begin : g_entry
    logic entry_clock;

    lodm_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_write & (entry_index == 5'(i))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [7:0] word;

    always_ff @(posedge entry_clock) begin
      word <= {entry_last, entry_slot};
    end

    assign entry[i] = word;
  end

  for (genvar c = 0; c < 32; c++) begin : g_client
    logic client_clock;

    lodm_clock_gate u_client_gate (
      .clk         (clk_core),
      .enable      (client_write & (client_index == 5'(c))),
      .test_enable (scan_en),
      .gated_clock (client_clock)
    );

    logic [4:0] start;
    logic [3:0] used;

    always_ff @(posedge client_clock) begin
      start <= client_first;
      used <= client_slices;
    end

    assign first[c] = start;
    assign slices[c] = used;
  end

`ifdef LODM_LOW_POWER
  // PRESENCE CLOCK
  // The live flags follow live_in and the client slices, so they change only in the cycle after rd_live
  // changes or a client is written. live_refresh marks the cycle after that, when the flags have moved.
  logic live_update;
  logic live_refresh;
  logic presence_clock;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      live_update <= 1'b1;
      live_refresh <= 1'b1;
    end else begin
      live_update <= (rd_live != live_in) | client_write;
      live_refresh <= live_update;
    end
  end

  lodm_clock_gate u_presence_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | client_write | live_update),
    .test_enable (scan_en),
    .gated_clock (presence_clock)
  );

  // Each gate's assertion is off in reset, which is unknown at the start of a four-state run, and takes the
  // sampled reset as an enable too, for the edge at which the reset ends.
  assert property (@(posedge presence_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || client_write || live_update)
    else $error("low-power gate engine_presence: clock without enable");
`endif

  // A client that a pass does not visit keeps its cleared present bit.
`ifdef LODM_LOW_POWER
  always_ff @(posedge presence_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      present_bit <= '0;
    end else if (client_write) begin
      present_bit[client_index] <= client_present;
    end
  end

  // CLIENT STATE
  logic [CLIENTS-1:0] present;
  logic [CLIENTS-1:0] changed;
  logic [CLIENTS-1:0] client_live;
  logic [CLIENTS-1:0] released;
  logic [CLIENTS-1:0] released_next;
  logic [CLIENTS-1:0] jc_seen;
  logic [CLIENTS-1:0] jc_seen_next;
  logic [CLIENTS-1:0] release_set;
  logic [3:0]         gate_set;

  assign present = {CLIENTS{port_accepted}} & present_bit;
  assign changed = (client_write & client_changed) ? (32'd1 << client_index) : 32'd0;

`ifdef LODM_LOW_POWER
  always_ff @(posedge presence_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      client_live <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        client_live[c] <= &(live_in | ~slices[c]);
      end
    end
  end

  assign release_set = present & jc_seen & client_live;
  assign gate_set = port_slices & live_in;

  // ROUND GATING
  // A round opens once every slice of the gating set has published the round before it, so the slices are
  // writing it, and the scheduler takes each word only once it is written. The published rounds are compared
  // in two steps, a difference per slice and then its window, so gate results are two cycles old and are
  // ignored for two cycles after the round or the list changes.
  logic             running;
  logic             round_open;
  logic [9:0]       round;
  logic [9:0]       round_next;
  logic [3:0][10:0] round_lead;               // round being written minus current round
  logic [3:0]       slice_gated;
  logic             gate_current;
  logic             gate_following;
  logic             gate_stale;
  logic             gate_stale_first;
  logic             gate_empty;
  logic             resync_hit;
  logic             gate_current_ok;
  logic             gate_following_ok;

  assign round_next = round_after(round);

`ifdef LODM_LOW_POWER
  // LEAD CLOCK
  // The leads move only when a slice publishes a new round or live flag, when the round moves (the stale
  // flag follows every move) or when a list is done, which may change port_slices.
  logic round_moved;
  logic lead_clock;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      round_moved <= 1'b1;
    end else begin
      round_moved <= (rd_round != round_in) | (rd_live != live_in);
    end
  end

  lodm_clock_gate u_lead_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | round_moved | gate_stale_first | list_done),
    .test_enable (scan_en),
    .gated_clock (lead_clock)
  );

  assert property (@(posedge lead_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || round_moved || gate_stale_first || list_done)
    else $error("low-power gate engine_lead: clock without enable");

  always_ff @(posedge lead_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      round_lead <= '0;
      slice_gated <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        round_lead[s] <= round_difference(round_after(round_in[s]), round);
      end
      slice_gated <= gate_set;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      gate_current <= 1'b0;
      gate_following <= 1'b0;
      gate_empty <= 1'b1;
      resync_hit <= 1'b0;
    end else begin
      gate_current <= 1'b1;
      gate_following <= 1'b1;
      resync_hit <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (slice_gated[s] && !reached(round_lead[s])) begin
          gate_current <= 1'b0;
        end
        if (slice_gated[s] && !reached_following(round_lead[s])) begin
          gate_following <= 1'b0;
        end
        if (gate_set[s] && (round_in[s] == LAST_ROUND)) begin
          resync_hit <= 1'b1;
        end
      end
      gate_empty <= (gate_set == 4'd0);
    end
  end

  assign gate_current_ok = gate_current & ~gate_stale;
  assign gate_following_ok = gate_following & ~gate_stale;

  // ISSUE
  logic [CLIENTS-1:0] remaining;
  logic [CLIENTS-1:0] remaining_next;
  logic [CLIENTS-1:0] mask;
  logic [CLIENTS-1:0] mask_rest;
  logic [4:0]         lowest;
  logic               jc_apply;
  logic               group_ready;
  logic               group_issue;
  logic               operation_issue;
  logic [4:0]         issue_client;
  logic               round_done;
  logic               open_following;
  logic               open_current;
  logic               overrun_now;
  logic               drained;
  logic               operation_space;
  logic               stop_running;
  logic               start_running;
  logic               hold_start;

  assign jc_apply = jc_valid & jc_ok;
  assign mask = remaining & released;
  assign client_released = released;
  assign lowest = lowest_index(mask[30:0]);
  assign mask_rest = mask & ~(32'd1 << lowest);
  assign group_ready = running & round_open & operation_space;
  assign group_issue = group_ready & (|mask) & ~jc_apply;
  assign operation_issue = jc_apply | group_issue;
  assign issue_client = jc_apply ? jc_client : lowest;

  // round boundaries
  assign round_done = running & round_open & (~(|mask) | (group_issue & ~several_bits(mask)));
  assign open_following = round_done & gate_following_ok & ~list_request & ~list_held;
  assign open_current = running & ~round_open & ~list_request & ~list_held & gate_current_ok;
  assign hold_start = list_request & ~list_held & ~round_open & drained & ~overrun_now;
  assign stop_running = overrun_now | (running & gate_empty);
  assign start_running = ~running & resync_hit & drained;

`ifdef LODM_LOW_POWER
  // ROUND CLOCK
  // The rounds move only at a start, which needs resync_hit, or at the end of an open round. A start never
  // meets a stop, which needs a running engine, so the stop is tested only at the end of a round.
  logic round_clock;

  lodm_clock_gate u_round_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | round_open | resync_hit),
    .test_enable (scan_en),
    .gated_clock (round_clock)
  );

  assert property (@(posedge round_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || round_open || resync_hit)
    else $error("low-power gate engine_round: clock without enable");

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      running <= 1'b0;
      round_open <= 1'b0;
      gate_stale_first <= 1'b1;
      gate_stale <= 1'b1;
    end else begin
      gate_stale_first <= round_done | list_done | start_running;
      gate_stale <= round_done | list_done | start_running | gate_stale_first;
      if (stop_running) begin
        running <= 1'b0;
        round_open <= 1'b0;
      end else if (start_running) begin
        running <= 1'b1;
        round_open <= 1'b0;
      end else if (round_done) begin
        round_open <= open_following;
      end else if (open_current) begin
        round_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge round_clock) begin
    if (!rst_core_n_sync) begin
      round <= '0;
    end else if (start_running) begin
      round <= '0;
    end else if (round_done && !stop_running) begin
      round <= round_next;
    end
  end
`else
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      running <= 1'b0;
      round_open <= 1'b0;
      round <= '0;
      gate_stale_first <= 1'b1;
      gate_stale <= 1'b1;
    end else begin
      gate_stale_first <= round_done | list_done | start_running;
      gate_stale <= round_done | list_done | start_running | gate_stale_first;
      if (stop_running) begin
        running <= 1'b0;
        round_open <= 1'b0;
      end else if (start_running) begin
        running <= 1'b1;
        round_open <= 1'b0;
        round <= '0;
      end else if (round_done) begin
        round <= round_next;
        round_open <= open_following;
      end else if (open_current) begin
        round_open <= 1'b1;
      end
    end
  end
`endif

  // list hold, from a round boundary until the builder is done
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      list_held <= 1'b0;
    end else if (list_done) begin
      list_held <= 1'b0;
    end else if (hold_start) begin
      list_held <= 1'b1;
    end
  end

  always_comb begin
    remaining_next = remaining;
    released_next = released & client_live & present;
    if (group_issue) begin
      remaining_next = mask_rest;
    end
    if (open_following) begin
      if (round_next == 10'd0) begin
        remaining_next = release_set;
        released_next = release_set;
      end else begin
        remaining_next = released & client_live;
      end
    end
    if (open_current) begin
      if (round == 10'd0) begin
        remaining_next = release_set;
        released_next = release_set;
      end else begin
        remaining_next = released & client_live;
      end
    end
    released_next = released_next & ~changed;
    if (overrun_now) begin
      released_next = '0;
    end
  end

  always_comb begin
    jc_seen_next = jc_seen;
    if (jc_apply) begin
      jc_seen_next[jc_client] = 1'b1;
    end
    jc_seen_next = jc_seen_next & client_live & ~changed;
  end

`ifdef LODM_LOW_POWER
  // CLIENT STATE CLOCK
  // The client sets move only while a running engine has a round open or about to open, on a JC report or
  // an overrun, and in the two cycles after a client write or a change of rd_live.
  logic client_event;
  logic round_event;
  logic state_clock;

  assign client_event = jc_valid | client_write | list_done | live_update | live_refresh | overrun_now;
  assign round_event = running & (round_open | (gate_current & ~gate_stale));

  lodm_clock_gate u_state_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | client_event | round_event),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  assert property (@(posedge state_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || jc_valid || client_write || list_done || live_update
                   || live_refresh || overrun_now || (running && (round_open || (gate_current && !gate_stale))))
    else $error("low-power gate engine_state: clock without enable");

  always_ff @(posedge state_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      remaining <= '0;
      released <= '0;
      jc_seen <= '0;
    end else begin
      remaining <= remaining_next;
      released <= released_next;
      jc_seen <= jc_seen_next;
    end
  end

  // CONTEXT LOOP
  // A read of an entry written in this or the previous cycle takes the
  // result or write register instead of the macro, whose same-address
  // read and write in one cycle is undefined.
  typedef struct packed {
    logic [9:0] cm;
    logic [9:0] next_cm;
    logic [9:0] accumulator;
  } context_t;

  logic        stage_valid;
  logic        stage_group;
  logic        stage_first;
  logic [4:0]  stage_client;
  logic [9:0]  stage_round;
  logic [9:0]  stage_cm;
  logic        stage_from_result;
  logic        stage_from_write;
  logic        result_valid;
  logic        result_data;
  logic [4:0]  result_client;
  logic [9:0]  result_round;
  context_t    result_context;
  context_t    write_context;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] context_read_data;          // bits 45:30 spare
  // verilator lint_on UNUSEDSIGNAL
  context_t    context_read;
  context_t    context_in;
  context_t    context_out;
  logic [9:0]  cm_used;
  logic [9:0]  accumulator_in;
  logic [10:0] sum;
  logic [10:0] sum_wrapped;
  logic        wrap;
  logic        read_collision;

  assign read_collision = result_valid & (result_client == issue_client);

`ifdef LODM_LOW_POWER
  // CONTEXT MEMORY PORT CLOCKS
  // The write port is gated by the result register that enables the write. The read enable is decided late
  // in the issue selection, so the read port is gated by the issue condition without its space and
  // collision terms, which comes from registers, and the macro keeps its exact enable.
  logic context_write_clock;
  logic context_read_clock;

  lodm_clock_gate u_context_write_gate (
    .clk         (clk_core),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clock (context_write_clock)
  );

  lodm_clock_gate u_context_read_gate (
    .clk         (clk_core),
    .enable      (jc_apply | (running & round_open & (|mask))),
    .test_enable (scan_en),
    .gated_clock (context_read_clock)
  );

  assert property (@(posedge context_read_clock) disable iff (!rst_core_n_sync) (jc_valid & jc_ok) | (running & round_open & (remaining & released) != '0))
    else $error("low-power gate context_read: clock without enable");

  rf_32x46 u_context (
    .write_clock   (context_write_clock),
    .write_enable  (result_valid),
    .write_address (result_client),
    .write_data    ({16'd0, result_context}),
    .read_clock    (context_read_clock),
`else
  rf_32x46 u_context (
    .write_clock   (clk_core),
    .write_enable  (result_valid),
    .write_address (result_client),
    .write_data    ({16'd0, result_context}),
    .read_clock    (clk_core),
`endif
    .read_enable   (operation_issue & ~read_collision),
    .read_address  (issue_client),
    .read_data     (context_read_data)
  );

  assign context_read = context_read_data[29:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      stage_valid <= 1'b0;
      stage_group <= 1'b0;
      stage_from_result <= 1'b0;
      stage_from_write <= 1'b0;
    end else begin
      stage_valid <= operation_issue;
      stage_group <= group_issue;
      stage_from_result <= stage_valid & (stage_client == issue_client);
      stage_from_write <= read_collision;
    end
  end

`ifdef LODM_LOW_POWER
  // STAGE CLOCK
  // The stage registers are read only behind stage_valid, so they are clocked only where an operation can
  // issue: on a JC report, or in an open round of a running engine.
  logic stage_clock;

  lodm_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | jc_valid | (running & round_open)),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  assert property (@(posedge stage_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || jc_valid || (running && round_open))
    else $error("low-power gate engine_stage: clock without enable");

  always_ff @(posedge stage_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    stage_client <= issue_client;
    stage_round <= round;
    stage_first <= (round == 10'd0);
    stage_cm <= jc_cm;
  end

  // forward, add, wrap
  always_comb begin
    if (stage_from_result) begin
      context_in = result_context;
    end else if (stage_from_write) begin
      context_in = write_context;
    end else begin
      context_in = context_read;
    end
    cm_used = stage_first ? context_in.next_cm : context_in.cm;
    accumulator_in = stage_first ? 10'd0 : context_in.accumulator;
    sum = {1'b0, accumulator_in} + {1'b0, cm_used};
    sum_wrapped = sum - ROUNDS_WIDE;
    wrap = ~sum_wrapped[10];
    if (stage_group) begin
      context_out.cm = cm_used;
      context_out.next_cm = context_in.next_cm;
      context_out.accumulator = wrap ? sum_wrapped[9:0] : sum[9:0];
    end else begin
      context_out.cm = context_in.cm;
      context_out.next_cm = stage_cm;
      context_out.accumulator = context_in.accumulator;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      result_valid <= 1'b0;
      result_data <= 1'b0;
    end else begin
      result_valid <= stage_valid;
      result_data <= stage_valid & stage_group & wrap;
    end
  end

`ifdef LODM_LOW_POWER
  // RESULT CLOCK
  // The result registers are read only behind result_valid and the forward selects, so they are clocked in
  // the two cycles after an issue.
  logic result_clock;

  lodm_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | stage_valid | result_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  assert property (@(posedge result_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || stage_valid || result_valid)
    else $error("low-power gate engine_result: clock without enable");

  always_ff @(posedge result_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    result_client <= stage_client;
    result_round <= stage_round;
    result_context <= context_out;
    write_context <= result_context;
  end

  // OPERATION QUEUE
  logic [31:0][7:0]                entry_table;       // entries 26 to 31 never used
  logic [31:0]                     last_table;

  assign entry_table = {48'd0, entry};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_table[i] = entry_table[i][7];
    end
  end

  logic [OPERATION_DEPTH-1:0][4:0] operation_client;
  logic [OPERATION_DEPTH-1:0][9:0] operation_round;
  logic [OPERATION_DEPTH-1:0]      operation_single;   // first slot is the last
  logic [POINTER_BITS-1:0]         operation_write;
  logic [POINTER_BITS-1:0]         operation_read;
  logic [COUNT_BITS-1:0]           operation_count;
  logic [COUNT_BITS+1:0]           operation_load;
  logic                            operation_push;
  logic                            operation_pop;
  logic                            expand_valid;

  assign operation_push = result_data & running & ~overrun_now;
  assign operation_load = (COUNT_BITS+2)'(operation_count) + (COUNT_BITS+2)'(stage_group) + (COUNT_BITS+2)'(result_data);
  assign operation_space = operation_load < (COUNT_BITS+2)'(OPERATION_DEPTH);

`ifdef LODM_LOW_POWER
  // QUEUE CLOCKS
  // The pointers, the expander and the request register move only on a push, while operations wait or one
  // is expanded, and on an overrun. An entry loads only on a push.
  logic expand_clock;
  logic operation_clock;

  lodm_clock_gate u_expand_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | result_data | expand_valid | (operation_count != '0) | overrun_now),
    .test_enable (scan_en),
    .gated_clock (expand_clock)
  );

  assert property (@(posedge expand_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || result_data || expand_valid || (operation_count > '0)
                   || overrun_now)
    else $error("low-power gate engine_expand: clock without enable");

  lodm_clock_gate u_operation_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | result_data),
    .test_enable (scan_en),
    .gated_clock (operation_clock)
  );

  assert property (@(posedge operation_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || result_data)
    else $error("low-power gate engine_operation: clock without enable");

  always_ff @(posedge expand_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      operation_write <= '0;
      operation_read <= '0;
      operation_count <= '0;
    end else if (overrun_now) begin
      operation_write <= '0;
      operation_read <= '0;
      operation_count <= '0;
    end else begin
      if (operation_push) begin
        operation_write <= operation_write + 1'b1;
      end
      if (operation_pop) begin
        operation_read <= operation_read + 1'b1;
      end
      operation_count <= operation_count + COUNT_BITS'(operation_push) - COUNT_BITS'(operation_pop);
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge operation_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (operation_push) begin
      operation_client[operation_write] <= result_client;
      operation_round[operation_write] <= result_round;
      operation_single[operation_write] <= last_table[first[result_client]];
    end
  end

  // REQUEST EXPANDER
  // Two operations of one round are expanded at once in two lanes whose requests alternate, so the request
  // queue holds two clients and the scheduler has a second candidate when the bank of the head is taken.
  // An operation of the next round waits until both lanes are done with the round, so the queue stays in
  // round order and its head is the oldest read.
  logic [1:0]             lane_valid;
  logic [1:0][4:0]        lane_client;
  logic [1:0][9:0]        lane_round;
  logic [1:0][4:0]        lane_index;
  logic [1:0]             lane_last;
  logic [1:0]             lane_drop;
  logic [1:0]             lane_finish;
  logic [1:0]             lane_free;
  logic                   lane_turn;                // lane that loads next when both hold an operation
  logic                   emit;                     // lane that loads a request in this cycle
  logic                   target;                   // lane that takes a popped operation
  logic                   other_busy;
  logic                   pop_round_ok;
  logic [9:0]             expand_round;
  logic                   request_load;
  logic [6:0]             expand_slot;
  logic [4:0]             emit_index;
  logic [4:0]             first_index;
  logic [4:0]             following_index;
  logic [4:0]             head_client;
  logic [9:0]             head_round;
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_ok;

  assign head_client = operation_client[operation_read];
  assign head_round = operation_round[operation_read];
  assign credit_ok = credit != '0;
  assign expand_valid = |lane_valid;
  assign emit = (&lane_valid) ? lane_turn : lane_valid[1];
  assign request_load = lane_valid[emit] & ~lane_drop[emit] & credit_ok & ~overrun_now;
  assign emit_index = lane_index[emit];
  assign expand_slot = entry_table[emit_index][6:0];
  assign first_index = first[head_client];
  assign following_index = emit_index + 5'd1;

  // both lanes hold the same round, or only one holds any
  assign expand_round = lane_valid[0] ? lane_round[0] : lane_round[1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_drop[k] = ~released[lane_client[k]];
      lane_finish[k] = lane_valid[k] & (lane_drop[k] | (request_load & (emit == 1'(k)) & lane_last[k]));
      lane_free[k] = ~lane_valid[k] | lane_finish[k];
    end
  end

  assign target = ~lane_free[0];
  assign other_busy = lane_valid[~target] & ~lane_finish[~target];
  assign pop_round_ok = ~other_busy | (head_round == lane_round[~target]);
  assign operation_pop = (|lane_free) & pop_round_ok & (operation_count != '0) & ~overrun_now;

`ifdef LODM_LOW_POWER
  always_ff @(posedge expand_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      lane_valid <= '0;
      lane_turn <= 1'b0;
    end else if (overrun_now) begin
      lane_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (operation_pop && (target == 1'(k))) begin
          lane_valid[k] <= 1'b1;
        end else if (lane_finish[k]) begin
          lane_valid[k] <= 1'b0;
        end
      end
      if (request_load) begin
        lane_turn <= ~emit;
      end
    end
  end

  // The last flag is looked up with the index it belongs to, at the push for
  // the first slot, so the pop does not wait for the slot list read. Lists
  // change only while the engine is drained.
`ifdef LODM_LOW_POWER
  always_ff @(posedge expand_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    for (int k = 0; k < 2; k++) begin
      if (operation_pop && (target == 1'(k))) begin
        lane_client[k] <= head_client;
        lane_round[k] <= head_round;
        lane_index[k] <= first_index;
        lane_last[k] <= operation_single[operation_read];
      end else if (request_load && (emit == 1'(k))) begin
        lane_index[k] <= following_index;
        lane_last[k] <= last_table[following_index];
      end
    end
  end

  // two lanes hold operations of one round and of two clients
  assert property (@(posedge clk_core) disable iff (!rst_core_n_sync)
                   !((&lane_valid) && ((lane_round[0] != lane_round[1]) || (lane_client[0] == lane_client[1]))));

  // request register, taken by the queue every cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_load;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge expand_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (request_load) begin
      request_slot <= expand_slot;
      request_client <= lane_client[emit];
      request_round <= lane_round[emit];
    end
  end

  // credits: taken at the request register, back at the port or on a flush
`ifdef LODM_LOW_POWER
  logic credit_clock;

  lodm_clock_gate u_credit_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | expand_valid | credit_return | (|queue_dropped)),
    .test_enable (scan_en),
    .gated_clock (credit_clock)
  );

  assert property (@(posedge credit_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || expand_valid || credit_return
                   || (queue_dropped != 4'd0))
    else $error("low-power gate engine_credit: clock without enable");

  always_ff @(posedge credit_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      credit <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else begin
      credit <= credit - CREDIT_BITS'(request_load) + CREDIT_BITS'(credit_return) + CREDIT_BITS'(queue_dropped);
    end
  end

  assign drained = ~stage_valid & ~result_valid & (operation_count == '0) & ~expand_valid;

  // OVERRUN
  // The oldest read is compared in the same two steps as the gating.
  logic [9:0]       oldest_round;
  logic             oldest_valid;
  logic [3:0][10:0] oldest_lead;              // published minus oldest read
  logic [3:0]       oldest_late;              // late flag of the same published round
  logic [3:0][4:0]  oldest_position;          // words of the next round written
  logic             lead_valid;
  logic             overrun_detect;
  logic [3:0]       slice_ahead;
  logic [7:0]       lag_next;

`ifdef LODM_LOW_POWER
  // OLDEST CLOCK
  // The oldest round and its leads are read only through lead_valid, which follows running by two cycles,
  // so they are clocked only while the engine runs and for two cycles after it stops.
  logic oldest_clock;

  lodm_clock_gate u_oldest_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | running | oldest_valid | lead_valid),
    .test_enable (scan_en),
    .gated_clock (oldest_clock)
  );

  assert property (@(posedge oldest_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || running || oldest_valid || lead_valid)
    else $error("low-power gate engine_oldest: clock without enable");

  always_ff @(posedge oldest_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      oldest_valid <= 1'b0;
      oldest_round <= '0;
    end else begin
      oldest_valid <= running & ~overrun_now;
      if (queue_valid) begin
        oldest_round <= queue_round;
      end else if (request_valid) begin
        oldest_round <= request_round;
      end else if (expand_valid) begin
        oldest_round <= expand_round;
      end else if (operation_count != '0) begin
        oldest_round <= operation_round[operation_read];
      end else if (result_data) begin
        oldest_round <= result_round;
      end else if (stage_group) begin
        oldest_round <= stage_round;
      end else begin
        oldest_round <= round;
      end
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge oldest_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      lead_valid <= 1'b0;
      oldest_lead <= '0;
      oldest_late <= '0;
      oldest_position <= '0;
    end else begin
      lead_valid <= oldest_valid & ~overrun_now;
      for (int s = 0; s < 4; s++) begin
        oldest_lead[s] <= round_difference(round_in[s], oldest_round);
      end
      oldest_late <= late_in;
      oldest_position <= late_position_in;
    end
  end

  // A lead of LEAD_LIMIT overruns only once the slice has written slot LATE_SLOT of its next round, when the
  // oldest read's words are still at least 20 - LATE_SLOT writes from being overwritten.
  // The lag is taken to the slice of the gating set that is furthest behind, so that a slice skew alone does not
  // move an engine in the scheduler's order: it measures how far the engine is behind the rounds that it may read.
  always_comb begin
    lag_next = 8'hff;
    for (int s = 0; s < 4; s++) begin
      slice_ahead[s] = slice_gated[s] & (beyond(oldest_lead[s]) | (ahead(oldest_lead[s]) & oldest_late[s]));
      if (slice_gated[s] && words_of(oldest_lead[s], oldest_position[s]) < lag_next) begin
        lag_next = words_of(oldest_lead[s], oldest_position[s]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      overrun_detect <= 1'b0;
      lag_valid <= 1'b0;
      lag_words <= '0;
    end else begin
      overrun_detect <= lead_valid & (|slice_ahead);
      lag_valid <= lead_valid & (slice_gated != '0);
      lag_words <= lag_next;
    end
  end

  assign overrun_now = running & overrun_detect;
  assign queue_flush = overrun_now;
  assign overrun_pulse = overrun_now;
  assign jc_error_pulse = jc_valid & ~jc_ok;

  // COUNTERS
`ifdef LODM_LOW_POWER
  logic count_clock;

  lodm_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (~rst_core_n_sync | overrun_now | jc_error_pulse),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  assert property (@(posedge count_clock) disable iff (!rst_core_n_sync)
                   !rst_core_n_sync || (running && overrun_detect) || (jc_valid && !jc_ok))
    else $error("low-power gate engine_count: clock without enable");

  always_ff @(posedge count_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    if (!rst_core_n_sync) begin
      overrun_count <= '0;
      jc_error_count <= '0;
    end else begin
      if (overrun_now) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (jc_error_pulse) begin
        jc_error_count <= jc_error_count + 16'd1;
      end
    end
  end

endmodule
