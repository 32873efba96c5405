`timescale 1ns/1ps
module lodm_tb_sched;
  import lodm_tb_pkg::*;

  // CLOCKS
  // The released bench's periods. The slice clocks share one frequency and one phase, which the seed moves
  // against the core clock, so slices started together deliver their words in the same slice cycle.
  localparam realtime CORE_HIGH = 0.444;
  localparam realtime CORE_LOW = 0.445;
  localparam realtime SLICE_HIGH = 0.571;
  localparam realtime SLICE_LOW = 0.572;
  localparam realtime APB_HALF = 5.0;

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
  // IRQ_ENABLE holds the overrun causes of the ports that must not overrun, so apb_irq rises on their first
  // overrun.
  logic [3:0] irq_ports = 4'hF;
  bit overrun_watch = 0;
  bit overrun_seen = 0;

  always @(posedge clk_apb)
    if (overrun_watch && !overrun_seen && apb_irq === 1'b1) begin
      overrun_seen = 1;
      fail("apb_irq rose: an overrun cause of IRQ_STATUS is set");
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

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // BRING-UP
  // The map is written before the sources start. A slice reports JC from the fifth frame after its start, and
  // a client is released at the first multiframe after its report.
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
    apb.write(REG_IRQ_ENABLE, {28'h0, irq_ports});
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
  // the ports set in overran must have counted an overrun and raised its cause, the others neither
  task automatic check_counters(string when, logic [3:0] overran = 4'h0);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      apb.read(reg_overrun_count(p), value);
      if (overran[p] && value[15:0] == 0)
        fail($sformatf("%s: OVERRUN_COUNT[%0d] = 0, an overrun expected", when, p));
      if (!overran[p] && value[15:0] != 0)
        fail($sformatf("%s: OVERRUN_COUNT[%0d] = %0d, no overrun expected", when, p, value[15:0]));
      if (overran[p])
        note($sformatf("%s: OVERRUN_COUNT[%0d] = %0d", when, p, value[15:0]));
    end
    apb.read(REG_IRQ_STATUS, value);
    if (value[3:0] != overran)
      fail($sformatf("%s: IRQ_STATUS = %08h, overrun causes %b, expected %b", when, value, value[3:0], overran));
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
  function automatic void map_list(int client, int slots [$]);
    foreach (slots[i])
      map_client[slots[i]] = client;
    client_enable[client] = 1;
  endfunction

  function automatic void map_note();
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c]) begin
        string slots = "";
        foreach (client_slots[c][i])
          slots = {slots, $sformatf(" %0d", client_slots[c][i])};
        note($sformatf("port %0d client %0d, %0d slots:%s", c / 32, c, client_slots[c].size(), slots));
      end
  endfunction

  // MANY ONE-SLOT CLIENTS
  // Port +port carries 25 clients of one slot each at Cm 952 and one word per slice clock, so its engine
  // performs 25 operations in every round of 25.8 core cycles and the end of each round must follow the
  // operation of its last client at once. A ready-low stall of +stall core cycles (100 unless given) then takes
  // the engine close to the overrun lead, and it must catch up with no overrun. The slots are drawn from ts 4 to
  // 19 of every slice, so every JC is used in the first multiframe.
  task automatic test_single25();
    int port = plusarg_int("port", 1);
    int free_slots [$];
    watchdog(90000);
    map_clear();
    for (int n = 0; n < SLOTS; n++)
      if (n % 20 >= 4)
        free_slots.push_back(n);
    for (int i = free_slots.size() - 1; i > 0; i--) begin
      int j = draw(i + 1);
      int slot = free_slots[i];
      free_slots[i] = free_slots[j];
      free_slots[j] = slot;
    end
    for (int k = 0; k < 25; k++)
      map_list(32 * port + k, '{free_slots[k]});
    map_done();
    map_note();
    release_resets();
    configure();
    start_sources(0);
    overrun_watch = 1;
    wait_release(24);
    wait_core(1500 + draw(1200));
    check_clients("before the stall");
    wait_round_start();
    wait_core(plusarg_int("phase", draw(26)));
    stall_port(port, plusarg_int("stall", 100));
    wait_frames(plusarg_int("frames", 8));
    check_counters("after the stall");
    check_clients("after the stall");
  endtask

  // QUEUE FILLED BEHIND A SHARED BANK
  // Port 0 reads 14 slots of slice 0 and port 1 the other 6 ahead of 15 slots of slice 2, one client each, so
  // at a round that both engines start together engine 1 loses the bank of slice 0 to engine 0 for 14 cycles
  // while its credits let it queue up to 12 requests, the last ones of slice 2. Every Cm is 952.
  task automatic test_fill();
    watchdog(90000);
    map_clear();
    map_list(0, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 36});
    map_list(32, '{14, 15, 16, 17, 18, 19, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 56});
    map_done();
    map_note();
    release_resets();
    configure();
    start_sources(12);
    overrun_watch = 1;
    wait_release(10);
    wait_frames(4);
    check_counters("4 frames after the release");
    check_clients("4 frames after the release");
  endtask

  // OVERRUN OF A PORT OF 26 SLOTS
  // Port +port carries one client of 26 slots at one word per slice clock, more than an engine can issue, so
  // it must overrun within about a multiframe of its release and count it, with every word that left the port
  // the right one. The client's last read of a round is slot 40 (slice 2, ts 0), the first word that the
  // writer puts out after it completes a round, so as the engine drifts back that read comes ever closer to the
  // write that would replace it. The sources start at OMFI 16, so the JC of ts 0 is used in the second
  // multiframe.
  task automatic test_overrun26();
    int port = plusarg_int("port", 2);
    int client = 32 * port + 3;
    int slots [$];
    logic [31:0] value;
    int frames = 0;
    watchdog(120000);
    map_clear();
    for (int n = 0; n < 25; n++)
      slots.push_back(n);
    slots.push_back(40);
    map_list(client, slots);
    map_done();
    map_note();
    irq_ports = 4'hF & ~(4'b0001 << port);
    release_resets();
    configure();
    start_sources(16);
    overrun_watch = 1;
    wait_release(26);
    sb_allow_restart[client] = 1000;
    if (plusarg_int("stall", 0) > 0) begin
      wait_core(1000);
      stall_port(port, plusarg_int("stall", 0));
    end
    do begin
      wait_frames(1);
      frames++;
      apb.read(reg_overrun_count(port), value);
    end while (value[15:0] == 0 && frames < 30);
    note($sformatf("port %0d overran %0d frames after the release", port, frames));
    wait_frames(1);
    check_counters("after the overrun", 4'b0001 << port);
  endtask

  // TWO URGENT ENGINES
  // Ports 1 and 2 carry one client each on slice 0 alone (+map=1, 10 slots a port) or on slices 0 and 1
  // (+map=0, 20 slots a port), so their reads of a round meet on the same bank. Port +older is held low for
  // +stall core cycles and the other port for the last +shorter of them, so both engines fall behind their
  // slices by more than the urgent lead, the port held longer by more. Ranked by round, the engine further
  // behind takes the bank first, and neither port may overrun.
  task automatic test_urgent();
    int older = plusarg_int("older", 2);
    int long_stall = plusarg_int("stall", 110);
    int short_stall = plusarg_int("shorter", 90);
    watchdog(90000);
    map_clear();
    if (plusarg_int("map", 0) == 1) begin
      map_list(33, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16});
      map_list(66, '{9, 10, 11, 12, 13, 14, 15, 17, 18, 19});
    end else begin
      map_list(33, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 20, 21, 22, 23, 24, 25, 26, 27, 28, 36});
      map_list(66, '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 29, 30, 31, 32, 33, 34, 35, 37, 38, 39});
    end
    map_done();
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
    fork
      stall_port(older, long_stall);
      begin
        wait_core(long_stall - short_stall);
        stall_port(3 - older, short_stall);
      end
    join
    wait_frames(3);
    check_counters("after the stalls");
    check_clients("after the stalls");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "single25";
    seed = plusarg_int("seed", 1);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    $display("test %s seed %0d", test_name, seed);
    set_resets(1'b1);
    #0 set_resets(1'b0);
    #1;
    case (test_name)
      "single25": test_single25();
      "fill": test_fill();
      "overrun26": test_overrun26();
      "urgent": test_urgent();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
