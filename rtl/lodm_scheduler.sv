// Read scheduler granting up to four bank-disjoint reads a cycle.
module lodm_scheduler
  import lodm_pkg::*;
#(
  parameter int DEPTH = OB_DEPTH
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n_sync,
`ifdef LODM_LOW_POWER
  input  logic                  scan_en,
`endif

  // engine requests
  input  logic [3:0]            enqueue_valid,
  input  logic [3:0][6:0]       enqueue_slot,
  input  logic [3:0][4:0]       enqueue_client,
  input  logic [3:0][9:0]       enqueue_round,
  input  logic [3:0]            flush,
  input  logic [3:0]            lag_valid,
  input  logic [3:0][7:0]       lag_words,        // engine's lag behind its slowest gating slice
  input  logic [3:0][31:0]      client_released,  // released clients of each engine

  // slice writers
  input  logic [3:0][9:0]       rd_round,
  input  logic [3:0]            rd_live,
  input  logic [3:0][1:0]       bw_we,
  input  logic [3:0][4:0]       bw_slot,
  output logic [3:0]            queue_valid,
  output logic [3:0][9:0]       queue_round,
  output logic [3:0][3:0]       queue_dropped,

  // bank read commands
  output logic [7:0]            bank_read_enable,
  output logic [7:0][6:0]       bank_read_address,

  // crossbar selects, one cycle after the read command
  output logic [3:0]            crossbar_valid,
  output logic [3:0][7:0]       crossbar_select,
  output logic [3:0][6:0]       crossbar_tag
);

  // SLICE WRITERS
  // The round that each slice is writing and its words written so far. While the slice is live the round follows
  // the published one, which follows the write of the round's last word by a cycle, so for a cycle the old round
  // is taken with no word written, which only delays a read. While it is not live the round moves on with the
  // writes, so that the words that it still writes in order are read. A write out of order (a slot skipped or a
  // new start) breaks the sequence: the round and words written up to it are kept until the slice turns live
  // again, and the slice has stopped, as it has when it is not live and has written nothing for STOP_CYCLES.
  localparam int STOP_CYCLES = 16;

  logic [3:0][9:0] writing_round_full;
  logic [3:0][4:0] writing_position;
  logic [3:0]      writing_broken;
  logic [3:0][3:0] broken_round;
  logic [3:0][4:0] broken_position;
  logic [3:0][4:0] writing_idle;
  logic [3:0]      write_seen;
  logic [3:0]      write_in_order;
  logic [3:0][3:0] writing_round;
  logic [3:0][4:0] written_position;
  logic [3:0]      writing_stopped;
  logic [3:0]      writing_live;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_seen[s] = bw_we[s] != 2'b00;
      write_in_order[s] = bw_slot[s] == writing_position[s];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      writing_round_full <= '0;
      writing_position <= '0;
      writing_broken <= '1;
      broken_round <= '0;
      broken_position <= '0;
      writing_idle <= '0;
      writing_round <= '0;
      written_position <= '0;
      writing_stopped <= '1;
      writing_live <= '0;
    end else begin
      writing_live <= rd_live;
      for (int s = 0; s < 4; s++) begin
        if (rd_live[s]) begin
          writing_round_full[s] <= (rd_round[s] == 10'(ROUNDS - 1)) ? 10'd0 : rd_round[s] + 10'd1;
        end else if (write_seen[s] && bw_slot[s] == 5'(SLOTS - 1)) begin
          writing_round_full[s] <= (writing_round_full[s] == 10'(ROUNDS - 1)) ? 10'd0 : writing_round_full[s] + 10'd1;
        end
        if (write_seen[s] && bw_slot[s] == 5'(SLOTS - 1)) begin
          writing_position[s] <= '0;
        end else if (write_seen[s]) begin
          writing_position[s] <= bw_slot[s] + 5'd1;
        end
        if (rd_live[s] && !writing_live[s]) begin
          writing_broken[s] <= 1'b0;
        end else if (write_seen[s] && !write_in_order[s] && !writing_broken[s]) begin
          writing_broken[s] <= 1'b1;
          broken_round[s] <= writing_round_full[s][3:0];
          broken_position[s] <= writing_position[s];
        end
        if (write_seen[s]) begin
          writing_idle[s] <= '0;
        end else if (writing_idle[s] != 5'(STOP_CYCLES)) begin
          writing_idle[s] <= writing_idle[s] + 5'd1;
        end
        writing_round[s] <= writing_broken[s] ? broken_round[s] : writing_round_full[s][3:0];
        written_position[s] <= writing_broken[s] ? broken_position[s] : writing_position[s];
        writing_stopped[s] <= writing_broken[s] | (~rd_live[s] & (writing_idle[s] == 5'(STOP_CYCLES)));
      end
    end
  end

  // REQUEST QUEUES
  logic [3:0]      head_valid;
  logic [3:0]      head_ready;
  logic [3:0]      second_ready;
  logic [3:0]      grant_void;
  logic [3:0]      drop_head;
  logic [3:0]      drop_second;
  logic [3:0][7:0] head_bank;
  logic [3:0][6:0] head_address;
  logic [3:0][4:0] head_client;
  logic [3:0]      second_valid;
  logic [3:0][7:0] second_bank;
  logic [3:0][6:0] second_address;
  logic [3:0][4:0] second_client;
  logic [3:0]      grant_head;
  logic [3:0]      grant_second;
`ifdef LODM_LOW_POWER
  logic [3:0]      queue_occupied;
`endif

  for (genvar e = 0; e < 4; e++) begin : g_queue
    lodm_request_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk_core        (clk_core),
      .rst_core_n_sync (rst_core_n_sync),
      .enqueue_valid   (enqueue_valid[e]),
      .enqueue_slot    (enqueue_slot[e]),
      .enqueue_client  (enqueue_client[e]),
      .enqueue_round   (enqueue_round[e]),
      .flush           (flush[e]),
      .dropped         (queue_dropped[e]),
      .writing_round    (writing_round),
      .writing_position (written_position),
      .writing_stopped  (writing_stopped),
      .head_valid      (head_valid[e]),
      .head_ready      (head_ready[e]),
      .head_bank       (head_bank[e]),
      .head_address    (head_address[e]),
      .head_client     (head_client[e]),
      .head_round      (queue_round[e]),
      .second_valid    (second_valid[e]),
      .second_ready    (second_ready[e]),
      .second_bank     (second_bank[e]),
      .second_address  (second_address[e]),
      .second_client   (second_client[e]),
`ifdef LODM_LOW_POWER
      .scan_en         (scan_en),
      .occupied        (queue_occupied[e]),
`endif
      .grant_head      (grant_head[e]),
      .grant_second    (grant_second[e]),
      .drop_head       (drop_head[e]),
      .drop_second     (drop_second[e]),
      .grant_void      (grant_void[e])
    );
  end

  assign queue_valid = head_valid;

`ifdef LODM_LOW_POWER
  // PICK AND READ COMMAND CLOCKS
  // The read command is used only while a queue holds a request, and a request
  // reaches a queue one cycle before the pick can take it, so these registers
  // are clocked only while a queue holds or takes one.
  // The grants themselves are too late for a gate enable. The selects for the
  // crossbar are used one cycle after a grant.
  logic pick_clock;
  logic select_clock;

  lodm_clock_gate u_pick_gate (
    .clk         (clk_core),
    .enable      (!rst_core_n_sync | (|queue_occupied) | (|enqueue_valid)),
    .test_enable (scan_en),
    .gated_clock (pick_clock)
  );

  assert property (@(posedge pick_clock) disable iff (!rst_core_n_sync) !rst_core_n_sync || (head_valid != '0) || (enqueue_valid != '0))
    else $error("low-power gate scheduler_pick: clock without enable");

`endif
  // SQUELCHED CLIENTS
  // A word of a client that is no longer released is dropped with its credit, so a squelched client's words stop
  // at once and never resume after a gap: once a slice stops being live its clients are squelched within three
  // cycles, before the first word that it did not write can be taken.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      drop_head[e] = ~client_released[e][head_client[e]];
      drop_second[e] = ~client_released[e][second_client[e]];
    end
  end

  // RANKING
  // The engines pick in an order that is kept in a register. Once every FLOOR_CYCLES each engine's least lag over
  // them is compared with that of the first engine, and an engine that is more than FRONT_MARGIN_WORDS further
  // behind moves to the front. The others keep their order among themselves, on equal moves the lower engine
  // first. The order is stable, since the first engine never loses and each later one settles where it rarely
  // meets the earlier ones, a few words behind it. An engine that fell behind, or that another engine pushed
  // back, moves ahead of the engines that it trails by the margin, so no engine is left more than the margin
  // behind the first one.
  logic [4:0]      floor_count;
  logic            floor_done;
  logic [3:0][7:0] lag_least;
  logic [3:0][7:0] lag_least_next;
  logic [3:0][7:0] lag_floor;                 // least lag of the last FLOOR_CYCLES
  logic [3:0]      front;
  logic [7:0]      front_floor;
  logic [3:0]      promote;
  logic [3:0][3:0] order_above;               // engine e picks before engine f
  logic [3:0][3:0] above_me;

  // An engine that is not running or has no gating slice counts as no lag.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      lag_least_next[e] = lag_least[e];
      if (lag_valid[e] && lag_words[e] < lag_least[e]) begin
        lag_least_next[e] = lag_words[e];
      end
      if (floor_count == 5'(FLOOR_CYCLES - 1) && (!lag_valid[e] || lag_least_next[e] == '1)) begin
        lag_least_next[e] = '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      floor_count <= '0;
      floor_done <= 1'b0;
      lag_least <= '1;
      lag_floor <= '0;
    end else begin
      floor_count <= floor_count + 5'd1;
      floor_done <= floor_count == 5'(FLOOR_CYCLES - 1);
      for (int e = 0; e < 4; e++) begin
        if (floor_count == 5'(FLOOR_CYCLES - 1)) begin
          lag_floor[e] <= lag_least_next[e];
          lag_least[e] <= '1;
        end else begin
          lag_least[e] <= lag_least_next[e];
        end
      end
    end
  end

  always_comb begin
    front_floor = '0;
    for (int e = 0; e < 4; e++) begin
      front[e] = ~|above_me[e];
      if (front[e]) begin
        front_floor = front_floor | lag_floor[e];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      promote <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        promote[e] <= floor_done & ~front[e] & (9'(lag_floor[e]) > 9'(front_floor) + 9'(FRONT_MARGIN_WORDS));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      for (int e = 0; e < 4; e++) begin
        for (int f = 0; f < 4; f++) begin
          order_above[e][f] <= e < f;
        end
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int f = 0; f < 4; f++) begin
          if (e == f) begin
            order_above[e][f] <= 1'b0;
          end else if (promote[e] && promote[f]) begin
            order_above[e][f] <= e < f;
          end else if (promote[e]) begin
            order_above[e][f] <= 1'b1;
          end else if (promote[f]) begin
            order_above[e][f] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int f = 0; f < 4; f++) begin
        above_me[e][f] = order_above[f][e];
      end
    end
  end

  // PICK
  // In rank order each engine takes its head if the bank is free, else its
  // second candidate if that bank is free. The rank order is applied by
  // repeating the step four times: after step k the engine ranked k-th and
  // every engine above it have their final choice.
  logic [3:0][3:0] same_head_head;
  logic [3:0][3:0] same_head_second;
  logic [3:0][3:0] same_second_head;
  logic [3:0][3:0] same_second_second;
  logic [7:0]      step_one;
  logic [7:0]      step_two;
  logic [7:0]      step_three;
  logic [7:0]      step_four;

  // one pass of the pick: {second taken, head taken} of every engine
  function automatic logic [7:0] pick_step(input logic [7:0] previous, input logic [3:0][3:0] above_column,
                                           input logic [3:0] head_ready, input logic [3:0] second_ready,
                                           input logic [3:0][3:0] head_head, input logic [3:0][3:0] head_second,
                                           input logic [3:0][3:0] second_head, input logic [3:0][3:0] second_second);
    logic [3:0] head_taken;
    logic [3:0] second_taken;
    logic       head_blocked;
    logic       second_blocked;
    for (int e = 0; e < 4; e++) begin
      head_blocked = |(above_column[e] & ((previous[3:0] & head_head[e]) | (previous[7:4] & head_second[e])));
      second_blocked = |(above_column[e] & ((previous[3:0] & second_head[e]) | (previous[7:4] & second_second[e])));
      head_taken[e] = head_ready[e] & ~head_blocked;
      second_taken[e] = ~head_taken[e] & second_ready[e] & ~second_blocked;
    end
    return {second_taken, head_taken};
  endfunction

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int f = 0; f < 4; f++) begin
        same_head_head[e][f] = |(head_bank[e] & head_bank[f]);
        same_head_second[e][f] = |(head_bank[e] & second_bank[f]);
        same_second_head[e][f] = |(second_bank[e] & head_bank[f]);
        same_second_second[e][f] = |(second_bank[e] & second_bank[f]);
      end
    end
  end

  logic [3:0] head_pickable;
  logic [3:0] second_pickable;

  assign head_pickable = head_valid & head_ready;
  assign second_pickable = second_valid & second_ready;

  assign step_one = pick_step(8'd0, above_me, head_pickable, second_pickable, same_head_head, same_head_second, same_second_head, same_second_second);
  assign step_two = pick_step(step_one, above_me, head_pickable, second_pickable, same_head_head, same_head_second, same_second_head, same_second_second);
  assign step_three = pick_step(step_two, above_me, head_pickable, second_pickable, same_head_head, same_head_second, same_second_head, same_second_second);
  assign step_four = pick_step(step_three, above_me, head_pickable, second_pickable, same_head_head, same_head_second, same_second_head, same_second_second);

  assign grant_head = step_four[3:0];
  assign grant_second = step_four[7:4];

  // READ COMMANDS
  logic [3:0][7:0] granted_bank;
  logic [3:0][6:0] granted_address;
  logic [3:0][4:0] granted_client;
  logic [7:0]      read_enable_next;
  logic [7:0][6:0] read_address_next;

  always_comb begin
    read_enable_next = '0;
    read_address_next = '0;
    for (int e = 0; e < 4; e++) begin
      granted_bank[e] = ({8{grant_head[e]}} & head_bank[e]) | ({8{grant_second[e]}} & second_bank[e]);
      granted_address[e] = grant_head[e] ? head_address[e] : second_address[e];
      granted_client[e] = grant_head[e] ? head_client[e] : second_client[e];
      read_enable_next = read_enable_next | (granted_bank[e] & {8{~grant_void[e]}});
      for (int b = 0; b < 8; b++) begin
        read_address_next[b] = read_address_next[b] | ({7{granted_bank[e][b]}} & granted_address[e]);
      end
    end
  end

  // edge 1: grants and read commands
  logic [3:0]      picked_valid;
  logic [3:0][7:0] picked_bank;
  logic [3:0][6:0] picked_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      bank_read_enable <= '0;
      picked_valid <= '0;
    end else begin
      bank_read_enable <= read_enable_next;
      picked_valid <= (grant_head | grant_second) & ~grant_void;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge pick_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    bank_read_address <= read_address_next;
    for (int e = 0; e < 4; e++) begin
      picked_bank[e] <= granted_bank[e];
      picked_tag[e] <= {2'(e), granted_client[e]};
    end
  end

  // edge 2: selects wait for the macro read data
`ifdef LODM_LOW_POWER
  lodm_clock_gate u_select_gate (
    .clk         (clk_core),
    .enable      (!rst_core_n_sync | (|picked_valid)),
    .test_enable (scan_en),
    .gated_clock (select_clock)
  );

  assert property (@(posedge select_clock) disable iff (!rst_core_n_sync) !rst_core_n_sync || (picked_valid != '0))
    else $error("low-power gate scheduler_select: clock without enable");

`endif
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      crossbar_valid <= '0;
    end else begin
      crossbar_valid <= picked_valid;
    end
  end

`ifdef LODM_LOW_POWER
  always_ff @(posedge select_clock) begin
`else
  always_ff @(posedge clk_core) begin
`endif
    crossbar_select <= picked_bank;
    crossbar_tag <= picked_tag;
  end

  // CHECKS
  for (genvar e = 0; e < 4; e++) begin : g_order_check
    for (genvar f = e + 1; f < 4; f++) begin : g_pair
      assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) order_above[e][f] != order_above[f][e]);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) $onehot0({granted_bank[3][b], granted_bank[2][b], granted_bank[1][b], granted_bank[0][b]}));
  end

endmodule
