// Runs of lodm_top at its stated limits of fabric stall, slice skew and port load, and resets at the first edge.
`timescale 1ns/1ps
module lodm_tb_stress;
  import lodm_tb_pkg::*;

  // CLOCKS
  // The released bench's periods. The slice clocks share one frequency and one phase, which the seed moves
  // against the core clock, so slices started together deliver their words in the same slice cycle.
  localparam realtime CORE_HIGH = 0.444;
  localparam realtime CORE_LOW = 0.445;
  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime SLICE_HIGH = 0.571;
  localparam realtime SLICE_LOW = 0.572;
  localparam realtime APB_HALF = 5.0;
  localparam realtime APB_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_sl [SLICES];

  always begin
    #CORE_HIGH clk_core = 1'b1;
    #CORE_LOW clk_core = 1'b0;
  end

  always begin
    #APB_HALF clk_apb = 1'b1;
    #APB_HALF clk_apb = 1'b0;
  end

  for (genvar s = 0; s < SLICES; s++) begin : slice_clock
    initial begin
      int phase_seed;
      clk_sl[s] = 1'b0;
      if (!$value$plusargs("seed=%d", phase_seed))
        phase_seed = 1;
      #(0.05 + 0.001 * ((phase_seed * 7919) % 1000));
      forever begin
        #SLICE_HIGH clk_sl[s] = 1'b1;
        #SLICE_LOW clk_sl[s] = 1'b0;
      end
    end
  end

  // RESETS
  logic rst_sl_n [SLICES];
  logic rst_core_n;
  logic rst_apb_n;

  function automatic void set_resets(logic level);
    rst_core_n = level;
    rst_apb_n = level;
    for (int s = 0; s < SLICES; s++)
      rst_sl_n[s] = level;
  endfunction

  // DESIGN
  logic [127:0] sl_data [SLICES];
  logic sl_valid [SLICES];
  logic sl_sof [SLICES];
  logic [127:0] fp_data [PORTS];
  logic fp_valid [PORTS];
  logic [6:0] fp_tag [PORTS];
  logic fp_ready [PORTS];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [16:0] scan_out;

  lodm_top dut (
    .clk_sl0(clk_sl[0]),
    .clk_sl1(clk_sl[1]),
    .clk_sl2(clk_sl[2]),
    .clk_sl3(clk_sl[3]),
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_sl0_n(rst_sl_n[0]),
    .rst_sl1_n(rst_sl_n[1]),
    .rst_sl2_n(rst_sl_n[2]),
    .rst_sl3_n(rst_sl_n[3]),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .sl0_data(sl_data[0]),
    .sl0_valid(sl_valid[0]),
    .sl0_sof(sl_sof[0]),
    .sl1_data(sl_data[1]),
    .sl1_valid(sl_valid[1]),
    .sl1_sof(sl_sof[1]),
    .sl2_data(sl_data[2]),
    .sl2_valid(sl_valid[2]),
    .sl2_sof(sl_sof[2]),
    .sl3_data(sl_data[3]),
    .sl3_valid(sl_valid[3]),
    .sl3_sof(sl_sof[3]),
    .fp0_data(fp_data[0]),
    .fp0_valid(fp_valid[0]),
    .fp0_tag(fp_tag[0]),
    .fp0_ready(fp_ready[0]),
    .fp1_data(fp_data[1]),
    .fp1_valid(fp_valid[1]),
    .fp1_tag(fp_tag[1]),
    .fp1_ready(fp_ready[1]),
    .fp2_data(fp_data[2]),
    .fp2_valid(fp_valid[2]),
    .fp2_tag(fp_tag[2]),
    .fp2_ready(fp_ready[2]),
    .fp3_data(fp_data[3]),
    .fp3_valid(fp_valid[3]),
    .fp3_tag(fp_tag[3]),
    .fp3_ready(fp_ready[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  // LINE SOURCES
  lodm_tb_source #(.SLICE(0)) source0 (.clk(clk_sl[0]), .data(sl_data[0]), .valid(sl_valid[0]), .sof(sl_sof[0]));
  lodm_tb_source #(.SLICE(1)) source1 (.clk(clk_sl[1]), .data(sl_data[1]), .valid(sl_valid[1]), .sof(sl_sof[1]));
  lodm_tb_source #(.SLICE(2)) source2 (.clk(clk_sl[2]), .data(sl_data[2]), .valid(sl_valid[2]), .sof(sl_sof[2]));
  lodm_tb_source #(.SLICE(3)) source3 (.clk(clk_sl[3]), .data(sl_data[3]), .valid(sl_valid[3]), .sof(sl_sof[3]));

  function automatic void source_start(int s, int omfi);
    case (s)
      0: source0.start(omfi, 252, 1);
      1: source1.start(omfi, 252, 1);
      2: source2.start(omfi, 252, 1);
      default: source3.start(omfi, 252, 1);
    endcase
  endfunction

  // FABRIC PORTS
  // A port monitor treats every core edge at which rst_core_n is low as in reset, the first one included, so
  // a word presented there is failed and never handed to the scoreboard.
  logic port_in_reset;

  assign port_in_reset = !rst_core_n;

  lodm_tb_port #(.PORT(0)) port0 (.clk(clk_core), .core_reset(port_in_reset), .fp_data(fp_data[0]),
                                  .fp_valid(fp_valid[0]), .fp_tag(fp_tag[0]), .fp_ready(fp_ready[0]));
  lodm_tb_port #(.PORT(1)) port1 (.clk(clk_core), .core_reset(port_in_reset), .fp_data(fp_data[1]),
                                  .fp_valid(fp_valid[1]), .fp_tag(fp_tag[1]), .fp_ready(fp_ready[1]));
  lodm_tb_port #(.PORT(2)) port2 (.clk(clk_core), .core_reset(port_in_reset), .fp_data(fp_data[2]),
                                  .fp_valid(fp_valid[2]), .fp_tag(fp_tag[2]), .fp_ready(fp_ready[2]));
  lodm_tb_port #(.PORT(3)) port3 (.clk(clk_core), .core_reset(port_in_reset), .fp_data(fp_data[3]),
                                  .fp_valid(fp_valid[3]), .fp_tag(fp_tag[3]), .fp_ready(fp_ready[3]));

  function automatic void set_ready(int p, int mode, int percent = 100);
    case (p)
      0: begin port0.ready_mode = mode; port0.ready_percent = percent; end
      1: begin port1.ready_mode = mode; port1.ready_percent = percent; end
      2: begin port2.ready_mode = mode; port2.ready_percent = percent; end
      default: begin port3.ready_mode = mode; port3.ready_percent = percent; end
    endcase
  endfunction

  // APB
  lodm_tb_apb apb (.clk(clk_apb), .rst_n(rst_apb_n), .psel(apb_psel), .penable(apb_penable),
                   .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata), .prdata(apb_prdata),
                   .pready(apb_pready), .pslverr(apb_pslverr));

  // READY STALL LENGTH
  // Consecutive core edges with fpN_ready low, as the design samples it.
  int ready_low_run [PORTS];
  int ready_last_stall [PORTS];

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (fp_ready[p] === 1'b0)
        ready_low_run[p]++;
      else begin
        if (ready_low_run[p] > 0)
          ready_last_stall[p] = ready_low_run[p];
        ready_low_run[p] = 0;
      end

  // OVERRUN WATCH
  // IRQ_ENABLE holds the four overrun causes alone in the traffic runs, so apb_irq rises on the first overrun.
  bit overrun_watch = 0;
  bit overrun_seen = 0;

  always @(posedge clk_apb)
    if (overrun_watch && !overrun_seen && apb_irq === 1'b1) begin
      overrun_seen = 1;
      fail("apb_irq rose: an overrun cause of IRQ_STATUS is set");
    end

  // HANDSHAKE OUTPUTS IN RESET
  // Every core edge at which rst_core_n is low, the first one included, must see every fpN_valid low, and
  // every clk_apb edge at which rst_apb_n is low must see apb_pready low. Judging starts once the resets of
  // time 0 are released, because the design's state before any reset has acted is random at gate level.
  bit reset_watch = 0;
  realtime core_reset_fall = 0.0;
  realtime apb_reset_fall = 0.0;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int words_in_reset = 0;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  always @(negedge rst_apb_n)
    apb_reset_fall = $realtime;

  always @(posedge clk_core)
    if (reset_watch && rst_core_n === 1'b0) begin
      core_reset_edges++;
      for (int p = 0; p < PORTS; p++)
        if (fp_valid[p] !== 1'b0) begin
          string outcome;
          outcome = "held";
          if (fp_ready[p] === 1'b1) begin
            words_in_reset++;
            outcome = "taken in reset";
          end
          fail($sformatf("fp%0d_valid is %b at the core edge %0.3f ns after rst_core_n fell, fp%0d_ready %b: word %s",
                         p, fp_valid[p], $realtime - core_reset_fall, p, fp_ready[p], outcome));
        end
    end

  always @(posedge clk_apb)
    if (reset_watch && rst_apb_n === 1'b0) begin
      apb_reset_edges++;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b at the clk_apb edge %0.3f ns after rst_apb_n fell, apb_pwrite %b", apb_pready,
                       $realtime - apb_reset_fall, apb_pwrite));
    end

  // RUN CONTROL
  string test_name;
  int seed;

  always @(posedge clk_apb)
    if (stop_request) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end

  task automatic watchdog(realtime limit_ns);
    fork
      begin
        #(limit_ns);
        fail("watchdog: run still going");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
  endtask

  task automatic finish_run();
    note($sformatf("run ends at %0.0f ns", $realtime));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int plusarg_int(string name, int default_value);
    int value;
    if (!$value$plusargs({name, "=%d"}, value))
      value = default_value;
    return value;
  endfunction

  task automatic wait_frames(int count);
    int target = source0.frames + count;
    while (source0.frames < target)
      @(posedge clk_apb);
  endtask

  // middle of frame OMFI 0 of a multiframe, on slice 0
  task automatic wait_multiframe(int multiframe);
    while (multiframe_after(multiframe, source_multiframe[0]) || source0.row < 2)
      @(posedge clk_apb);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // BRING-UP
  // The map is written before the sources start, so the JC of every last slot at ts 16 to 19 in the first
  // multiframe in multiframe is used, and the clients are released at the next one.
  function automatic void map_done();
    map_build_lists();
    plan_clear();
    sb_clear();
  endfunction

  task automatic release_resets();
    #60;
    set_resets(1'b1);
    repeat (4) @(posedge clk_apb);
    port0.checking = 1;
    port1.checking = 1;
    port2.checking = 1;
    port3.checking = 1;
    reset_watch = 1;
  endtask

  task automatic configure();
    logic [31:0] value;
    int polls;
    for (int s = 0; s < SLICES; s++)
      apb.write(reg_slice_ctrl(s), 32'h1);
    for (int n = 0; n < SLOTS; n++)
      if (map_client[n] >= 0)
        apb.write(reg_slot_map(n), {24'h0, 1'b1, 7'(map_client[n])});
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c])
        apb.write(reg_client(c), 32'h1);
    apb.write(REG_IRQ_ENABLE, 32'h0000_000F);
    for (int p = 0; p < PORTS; p++) begin
      polls = 0;
      do begin
        apb.read(reg_port_status(p), value);
        polls++;
      end while (value[1] && polls < 200);
      if (value[1] || !value[0] || int'(value[12:8]) != port_slot_count(p))
        fail($sformatf("PORT_STATUS[%0d] = %08h, expected accepted with %0d slots", p, value, port_slot_count(p)));
    end
  endtask

  task automatic start_sources(int omfi);
    @(negedge clk_sl[0]);
    for (int s = 0; s < SLICES; s++)
      source_start(s, omfi);
  endtask

  task automatic wait_release(int frames);
    int limit = source0.frames + frames;
    bit all;
    do begin
      @(posedge clk_apb);
      all = 1;
      for (int c = 0; c < CLIENTS; c++)
        if (client_enable[c] && !sb_synced[c])
          all = 0;
    end while (!all && source0.frames < limit);
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c] && !sb_synced[c])
        fail($sformatf("client %0d not released within %0d frames", c, frames));
    note($sformatf("clients released by multiframe %0d", source_multiframe[0]));
  endtask

  // CHECKS
  task automatic check_counters(string when);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      apb.read(reg_overrun_count(p), value);
      if (value[15:0] != 0)
        fail($sformatf("%s: OVERRUN_COUNT[%0d] = %0d, no overrun expected", when, p, value[15:0]));
    end
    apb.read(REG_IRQ_STATUS, value);
    if (value[3:0] != 0)
      fail($sformatf("%s: IRQ_STATUS = %08h, overrun cause set", when, value));
  endtask

  // every client is delivering, with a word in the last 300 ns
  task automatic check_clients(string when);
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c] && (!sb_delivering(c) || $realtime - sb_last_ns[c] > 300.0))
        fail($sformatf("%s: client %0d is not delivering (last multiframe %0d, last word %0.0f ns ago, %0d words)",
                       when, c, sb_multiframe[c], $realtime - sb_last_ns[c], sb_words[c]));
  endtask

  // the rising edge of clk_sl[0] at which source 0 puts out the first payload word of a round, ts 0
  task automatic wait_round_start();
    do
      @(negedge clk_sl[0]);
    while (source0.column == 0 || (952 * source0.omfi + 238 * source0.row + source0.column - 1) % 20 != 0);
    @(posedge clk_sl[0]);
  endtask

  // Holds fpN_ready low at exactly this many consecutive core edges. The monitor drives ready at the edge
  // after the mode changes, so the mode changes at falling edges.
  task automatic stall_port(int p, int cycles);
    @(negedge clk_core);
    set_ready(p, 3);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    set_ready(p, 0);
    wait_core(3);
    if (ready_last_stall[p] != cycles)
      fail($sformatf("port %0d: ready was low for %0d core edges, not %0d", p, ready_last_stall[p], cycles));
    note($sformatf("port %0d: ready low for %0d core edges, slice 0 at OMFI %0d row %0d", p, ready_last_stall[p],
                   source_omfi[0], source0.row));
  endtask

  // MAPS
  // Ports of 25 slots drawn at random one after the other, port p as clients 32 p + 5 k + p. A port's clients
  // first draw their last slots from the free ones at ts 16 to 19 of slices 1 to 3 (client 0 in the highest
  // slice with one free), then the port takes free slots in a random order, each for a client whose last slot
  // lies above it. Later ports get what earlier ones left, so their slots can crowd into the lower slices.
  // A draw that leaves a port short is drawn again.
  int drawn_last [PORTS][4];
  int drawn_clients [PORTS];

  function automatic bit map_draw_lasts(int port, int clients);
    drawn_clients[port] = clients;
    for (int k = 0; k < clients; k++) begin
      int options [$];
      for (int s = SLICES - 1; s >= 1; s--) begin
        for (int ts = 16; ts < SLOTS_PER_SLICE; ts++)
          if (map_client[20 * s + ts] < 0)
            options.push_back(20 * s + ts);
        if (k == 0 && options.size() > 0)
          break;
      end
      if (options.size() == 0)
        return 0;
      drawn_last[port][k] = options[draw(options.size())];
      map_client[drawn_last[port][k]] = 32 * port + 5 * k + port;
      client_enable[32 * port + 5 * k + port] = 1;
    end
    return 1;
  endfunction

  function automatic bit map_draw_fill(int port, int slot_count);
    int free_slots [$];
    int placed = drawn_clients[port];
    for (int n = 0; n < SLOTS; n++)
      if (map_client[n] < 0)
        free_slots.push_back(n);
    for (int i = free_slots.size() - 1; i > 0; i--) begin
      int j = draw(i + 1);
      int slot = free_slots[i];
      free_slots[i] = free_slots[j];
      free_slots[j] = slot;
    end
    foreach (free_slots[i]) begin
      int candidates [$];
      if (placed == slot_count)
        break;
      for (int k = 0; k < drawn_clients[port]; k++)
        if (drawn_last[port][k] > free_slots[i])
          candidates.push_back(32 * port + 5 * k + port);
      if (candidates.size() > 0) begin
        map_client[free_slots[i]] = candidates[draw(candidates.size())];
        placed++;
      end
    end
    return placed == slot_count;
  endfunction

  // ports with the given clients each, 25 slots a port
  task automatic map_draw(logic [3:0] ports, int clients [PORTS]);
    for (int attempt = 0; attempt < 20; attempt++) begin
      bit drawn = 1;
      map_clear();
      for (int p = 0; p < PORTS; p++)
        if (drawn && ports[p] && !(map_draw_lasts(p, clients[p]) && map_draw_fill(p, 25)))
          drawn = 0;
      if (drawn)
        return;
    end
    fail("no map drawn in 20 attempts");
  endtask

  function automatic void map_note();
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c]) begin
        string slots = "";
        foreach (client_slots[c][i])
          slots = {slots, $sformatf(" %0d", client_slots[c][i])};
        note($sformatf("port %0d client %0d, %0d slots:%s", c / 32, c, client_slots[c].size(), slots));
      end
  endfunction

  function automatic void map_list(int client, int slots [$]);
    foreach (slots[i])
      map_client[slots[i]] = client;
    client_enable[client] = 1;
  endfunction

  // Port p has slots ts = p, p + 4, .. of every slice: client 32 p on slices 0 and 1, 32 p + 1 on slice 2,
  // 32 p + 2 on slice 3, so every last slot is at ts 16 + p.
  function automatic void map_skew();
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < SLICES; s++)
        for (int ts = p; ts < SLOTS_PER_SLICE; ts += 4) begin
          map_client[20 * s + ts] = 32 * p + (s < 2 ? 0 : s - 1);
          client_enable[32 * p + (s < 2 ? 0 : s - 1)] = 1;
        end
  endfunction

  // the map of three full ports that the scheduler must sustain, port 2 empty
  function automatic void map_full3();
    map_list(1, '{9, 17, 24, 34, 35, 41, 44, 49, 51, 68, 69, 72, 79});
    map_list(4, '{2, 6, 10, 13, 26, 38, 53, 60, 61, 66, 75, 76});
    map_list(33, '{0, 1, 30, 39, 42, 48, 58, 74, 77});
    map_list(36, '{16, 20, 23, 25, 37, 47, 50, 73});
    map_list(39, '{28, 31, 52, 54, 59, 67, 70, 78});
    map_list(97, '{5, 7, 12, 18, 27, 32, 63});
    map_list(100, '{29, 33, 40, 55, 56, 64});
    map_list(103, '{11, 19, 36, 43, 46, 62});
    map_list(106, '{3, 8, 14, 15, 22, 57});
  endfunction

  // Two clients of four slots a port, one word in three core cycles; last slots at ts 16 to 19.
  function automatic void map_reset_traffic();
    for (int p = 0; p < PORTS; p++) begin
      map_list(32 * p + 2, '{4 * p, 20 + 4 * p, 40 + 4 * p, 76 + p});
      map_list(32 * p + 9, '{4 * p + 1, 20 + 4 * p + 1, 40 + 4 * p + 1, 56 + p});
    end
  endfunction

  // STALL WITHOUT SKEW
  // One port carries 25 slots at Cm 952 with one word per slice clock on every slice, the most that the
  // specification lets a port sustain, and the others carry nothing. The map is drawn from a seed of the port
  // alone. Once every client flows, fpN_ready is held low for +stall cycles (100 unless given), starting
  // +phase core cycles (drawn from the seed unless given) after source 0 puts out the first word of a round.
  task automatic test_stall();
    int port = plusarg_int("port", 0);
    int cycles = plusarg_int("stall", 100);
    watchdog(40000);
    map_clear();
    random_state = 32'h5EED_0100 ^ (port * 32'h0001_0DCD);
    map_draw(4'b0001 << port, '{1 + (port + 3) % 4, 1 + (port + 3) % 4, 1 + (port + 3) % 4, 1 + (port + 3) % 4});
    map_done();
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    map_note();
    release_resets();
    configure();
    start_sources(12);
    overrun_watch = 1;
    wait_release(10);
    wait_core(1500 + draw(1200));
    check_clients("before the stall");
    wait_round_start();
    wait_core(plusarg_int("phase", draw(26)));
    stall_port(port, cycles);
    wait_frames(3);
    check_counters($sformatf("after a stall of %0d cycles on port %0d", cycles, port));
    check_clients($sformatf("after a stall of %0d cycles on port %0d", cycles, port));
  endtask

  // STALL WITH SKEW
  // 80 slots, 20 a port, at Cm 952. Slice +ahead starts +lead words before the other three, so its rounds
  // lead theirs by about lead / 20. Two multiframes with ready high, then a stall of 40 cycles on every port
  // in turn, 4 us apart, each from the start of a round on slice 0.
  task automatic test_skew();
    int lead = plusarg_int("lead", 60);
    int ahead = plusarg_int("ahead", 1);
    int release_multiframe;
    watchdog(90000);
    map_clear();
    map_skew();
    map_done();
    release_resets();
    configure();
    @(negedge clk_sl[ahead]);
    source_start(ahead, 12);
    repeat (lead) @(negedge clk_sl[ahead]);
    for (int s = 0; s < SLICES; s++)
      if (s != ahead)
        source_start(s, 12);
    note($sformatf("slice %0d started %0d words ahead of the others", ahead, lead));
    overrun_watch = 1;
    wait_release(12);
    release_multiframe = source_multiframe[0];
    wait_multiframe(release_multiframe + 2);
    check_counters("two multiframes with ready high");
    check_clients("two multiframes with ready high");
    for (int p = 0; p < PORTS; p++) begin
      fork
        begin
          wait_round_start();
          stall_port(p, 40);
        end
        #4000;
      join
    end
    wait_frames(1);
    check_counters("after a stall of 40 cycles on every port");
    check_clients("after a stall of 40 cycles on every port");
  endtask

  // THREE FULL PORTS
  // +map=0 is the typed map; another value draws ports 0, 1 and 3 at 25 slots each from the bench's random
  // numbers with that value as the seed. Every fpN_ready high, every Cm 952, two multiframes watched after
  // the last release.
  task automatic test_full3();
    int map_number = plusarg_int("map", 0);
    int clients [PORTS];
    int release_multiframe;
    watchdog(90000);
    map_clear();
    if (map_number == 0)
      map_full3();
    else begin
      random_state = 32'h5EED_0000 ^ (map_number * 32'h0001_0DCD);
      clients[0] = 1 + draw(4);
      clients[1] = 1 + draw(4);
      clients[2] = 0;
      clients[3] = 1 + draw(4);
      map_draw(4'b1011, clients);
    end
    map_done();
    map_note();
    release_resets();
    configure();
    // the typed map has last slots at ts 2 to 4, whose JC is used only from the fifth frame, at OMFI 2
    start_sources(map_number == 0 ? 18 : 12);
    overrun_watch = 1;
    wait_release(map_number == 0 ? 26 : 10);
    release_multiframe = source_multiframe[0];
    wait_multiframe(release_multiframe + 2);
    wait_frames(1);
    check_counters("two multiframes at three full ports");
    check_clients("two multiframes at three full ports");
  endtask

  // CORE RESET AT THE FIRST EDGE
  // Every port carries two clients at ready duty 0.5. Each reset falls a set time before a core edge at which
  // some port presents a word and lasts four core cycles. The first two are followed by the configuration
  // again and a release at the next multiframe.
  task automatic core_reset_on_word(realtime before_edge);
    bit presenting;
    string ports;
    do begin
      @(posedge clk_core);
      #0.005;
      presenting = 0;
      ports = "";
      for (int p = 0; p < PORTS; p++)
        if (fp_valid[p] === 1'b1) begin
          presenting = 1;
          ports = {ports, $sformatf(" %0d", p)};
          if (fp_ready[p] === 1'b1)
            ports = {ports, " (ready)"};
        end
    end while (!presenting);
    #(CORE_PERIOD - 0.005 - before_edge);
    rst_core_n = 1'b0;
    note($sformatf("core reset %0.3f ns before the edge at which ports%s present a word", before_edge, ports));
    #(4 * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic read_after_core_reset();
    logic [31:0] value;
    bit error;
    int status;
    realtime release_ns = $realtime;
    do begin
      apb.access(1'b0, REG_ID, '0, value, error, status);
      if (status != 0)
        fail("APB read after the core reset got no response");
    end while (error && $realtime - release_ns < 60);
    if (error || value !== ID_VALUE)
      fail($sformatf("ID reads %08h error %b 60 ns after the core reset", value, error));
  endtask

  task automatic test_corereset();
    realtime offsets [3] = '{0.1, 0.45, 0.8};
    int edges_before;
    watchdog(100000);
    // two port monitors and the reset check report each word in reset, so let a failing run reach its end
    error_limit = 80;
    map_clear();
    map_reset_traffic();
    map_done();
    for (int p = 0; p < PORTS; p++)
      set_ready(p, 1, 50);
    release_resets();
    configure();
    start_sources(12);
    for (int k = 0; k < 3; k++) begin
      wait_release(24);
      wait_core(200 + draw(400));
      check_counters($sformatf("before core reset %0d", k));
      check_clients($sformatf("before core reset %0d", k));
      edges_before = core_reset_edges;
      core_reset_on_word(offsets[k] + 0.001 * draw(50));
      if (core_reset_edges - edges_before != 4)
        fail($sformatf("core reset %0d: %0d core edges in reset, expected 4", k, core_reset_edges - edges_before));
      for (int c = 0; c < CLIENTS; c++)
        sb_unsync(c);
      read_after_core_reset();
      if (k < 2)
        configure();
    end
    // the configuration is cleared, so any word at a port now fails
    wait_core(500);
    note($sformatf("%0d core edges judged in reset, %0d words presented there with ready high", core_reset_edges,
                   words_in_reset));
  endtask

  // APB RESET IN THE ACCESS PHASE
  // A reference access finds the clk_apb edge at which apb_pready rises and the edge at which the requester
  // samples it. The same access is then started 80 ns later, where the core clock is within 10 ps of the
  // same phase (90 core cycles take 80.01 ns), and rst_apb_n falls a set time before one of those edges and
  // stays low for four APB cycles.
  realtime pready_rise = 0.0;
  realtime pready_sample = 0.0;

  always @(posedge apb_pready)
    pready_rise = $realtime;

  always @(posedge clk_apb)
    if (apb_pready === 1'b1 && rst_apb_n === 1'b1)
      pready_sample = $realtime;

  task automatic apb_reset_trial(bit write, bit at_sample, realtime before_edge, inout int hits);
    logic [31:0] value;
    bit error;
    int status;
    realtime start;
    realtime rise_edge;
    realtime sample_edge;
    realtime target;
    string kind;
    string edge_name;
    kind = "read";
    if (write)
      kind = "write";
    edge_name = "rising";
    if (at_sample)
      edge_name = "sampling";

    // reference access, started at the falling edge after this rising one
    @(posedge clk_apb);
    start = $realtime + APB_HALF;
    apb.access(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h0, value, error, status);
    if (status != 0 || error)
      fail($sformatf("reference %s: status %0d error %b", kind, status, error));
    // the monitors of the last edge may run after the requester returns
    #1;
    rise_edge = APB_HALF + APB_PERIOD * $floor((pready_rise - APB_HALF) / APB_PERIOD + 0.001);
    sample_edge = pready_sample;
    target = (at_sample ? sample_edge : rise_edge) - start + 8 * APB_PERIOD;

    // the same access 80 ns later, cut by the reset
    while ($realtime < start + 8 * APB_PERIOD - APB_PERIOD)
      @(posedge clk_apb);
    fork
      apb.access(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h0, value, error, status);
      begin
        #(start + target - before_edge - $realtime);
        if (apb_pready === 1'b1)
          hits++;
        rst_apb_n = 1'b0;
        #(4 * APB_PERIOD);
        rst_apb_n = 1'b1;
      end
    join
    if (status == 0)
      fail($sformatf("%s with rst_apb_n low %0.1f ns before the %s edge completed", kind, before_edge, edge_name));
    repeat (3) @(posedge clk_apb);
  endtask

  task automatic test_apbreset();
    realtime offsets [6] = '{0.1, 1.0, 3.0, 5.0, 7.0, 9.0};
    int hits = 0;
    int edges_before = 0;
    watchdog(30000);
    release_resets();
    for (int write = 0; write < 2; write++)
      for (int at_sample = 0; at_sample < 2; at_sample++)
        foreach (offsets[i]) begin
          edges_before = apb_reset_edges;
          apb_reset_trial(write[0], at_sample[0], offsets[i], hits);
          if (apb_reset_edges - edges_before != 4)
            fail($sformatf("%0d clk_apb edges in reset, expected 4", apb_reset_edges - edges_before));
        end
    note($sformatf("%0d of 24 APB resets fell while apb_pready was high, %0d clk_apb edges judged in reset", hits,
                   apb_reset_edges));
    if (hits < 10)
      fail($sformatf("only %0d APB resets fell while apb_pready was high, the trials missed their edges", hits));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stall";
    seed = plusarg_int("seed", 1);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    $display("test %s seed %0d", test_name, seed);
    // Every reset is asserted at time 0, before the first clock edge.
    set_resets(1'b1);
    #0 set_resets(1'b0);
    #1;
    case (test_name)
      "stall": test_stall();
      "skew": test_skew();
      "full3": test_full3();
      "corereset": test_corereset();
      "apbreset": test_apbreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
