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
  input  logic [3:0]            urgent,           // engine behind its slices, from URGENT_LEAD to URGENT_CLEAR
  input  logic [3:0][2:0]       lead_level,       // engine's lead on its slices, at most 7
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

  // REQUEST QUEUES
  logic [3:0]      head_valid;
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
      .head_valid      (head_valid[e]),
      .head_bank       (head_bank[e]),
      .head_address    (head_address[e]),
      .head_client     (head_client[e]),
      .head_round      (queue_round[e]),
      .second_valid    (second_valid[e]),
      .second_bank     (second_bank[e]),
      .second_address  (second_address[e]),
      .second_client   (second_client[e]),
`ifdef LODM_LOW_POWER
      .scan_en         (scan_en),
      .occupied        (queue_occupied[e]),
`endif
      .grant_head      (grant_head[e]),
      .grant_second    (grant_second[e])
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
  // RANKING
  // At most one urgent engine is promoted and picks first, and the others pick in engine order. The fixed
  // order is stable, since engine 0 never loses and each lower engine settles where it rarely meets the higher
  // ones. The promoted engine, once behind after a stall, then catches up without a closed cycle of lost
  // grants among engines that rank by age. It keeps its place while urgent, unless another urgent engine
  // is PROMOTE_MARGIN rounds further behind.
  logic [1:0]      promoted;
  logic            promoted_valid;
  logic [1:0]      best;
  logic            best_valid;
  logic            keep;
  logic            displace;
  logic [3:0][3:0] above;
  logic [3:0][3:0] above_me;

  always_comb begin
    best = '0;
    best_valid = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (urgent[e] && lead_level[e] >= 3'(URGENT_LEAD) && (!best_valid || lead_level[e] > lead_level[best])) begin
        best = 2'(e);
        best_valid = 1'b1;
      end
    end
    keep = promoted_valid & urgent[promoted];
    displace = best_valid & (~keep | ({1'b0, lead_level[best]} >= {1'b0, lead_level[promoted]} + 4'(PROMOTE_MARGIN)));
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      promoted_valid <= 1'b0;
      promoted <= '0;
    end else if (displace) begin
      promoted_valid <= 1'b1;
      promoted <= best;
    end else if (!keep) begin
      promoted_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int f = 0; f < 4; f++) begin
        if (e == f) begin
          above[e][f] = 1'b0;
        end else if (promoted_valid && promoted == 2'(e)) begin
          above[e][f] = 1'b1;
        end else if (promoted_valid && promoted == 2'(f)) begin
          above[e][f] = 1'b0;
        end else begin
          above[e][f] = e < f;
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      for (int f = 0; f < 4; f++) begin
        above_me[e][f] = above[f][e];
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

  assign step_one = pick_step(8'd0, above_me, head_valid, second_valid, same_head_head, same_head_second, same_second_head, same_second_second);
  assign step_two = pick_step(step_one, above_me, head_valid, second_valid, same_head_head, same_head_second, same_second_head, same_second_second);
  assign step_three = pick_step(step_two, above_me, head_valid, second_valid, same_head_head, same_head_second, same_second_head, same_second_second);
  assign step_four = pick_step(step_three, above_me, head_valid, second_valid, same_head_head, same_head_second, same_second_head, same_second_second);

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
      read_enable_next = read_enable_next | granted_bank[e];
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
      picked_valid <= grant_head | grant_second;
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
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!rst_core_n_sync) $onehot0({granted_bank[3][b], granted_bank[2][b], granted_bank[1][b], granted_bank[0][b]}));
  end

endmodule
