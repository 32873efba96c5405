// Runs of lodm_top on the JC report queue, the JC decode of every slice and a full port of one-slot clients.
`timescale 1ns/1ps
module lodm_tb_lowpower;
  import lodm_tb_pkg::*;

  // CLOCKS
  // The released bench's periods. The slice clocks share one frequency and one phase, which the seed moves
  // against the core clock, so slices started together deliver their words in the same core cycle.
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

  // FABRIC PORTS
  // The monitors judge no word from the first core edge in reset until three edges after its release.
  logic core_quiet = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else
      core_high_edges++;
    core_quiet <= (!rst_core_n && core_low_edges >= 1) || (rst_core_n && core_high_edges < 3 && core_low_edges > 0);
  end

  lodm_tb_port #(.PORT(0)) port0 (.clk(clk_core), .core_reset(core_quiet), .fp_data(fp_data[0]),
                                  .fp_valid(fp_valid[0]), .fp_tag(fp_tag[0]), .fp_ready(fp_ready[0]));
  lodm_tb_port #(.PORT(1)) port1 (.clk(clk_core), .core_reset(core_quiet), .fp_data(fp_data[1]),
                                  .fp_valid(fp_valid[1]), .fp_tag(fp_tag[1]), .fp_ready(fp_ready[1]));
  lodm_tb_port #(.PORT(2)) port2 (.clk(clk_core), .core_reset(core_quiet), .fp_data(fp_data[2]),
                                  .fp_valid(fp_valid[2]), .fp_tag(fp_tag[2]), .fp_ready(fp_ready[2]));
  lodm_tb_port #(.PORT(3)) port3 (.clk(clk_core), .core_reset(core_quiet), .fp_data(fp_data[3]),
                                  .fp_valid(fp_valid[3]), .fp_tag(fp_tag[3]), .fp_ready(fp_ready[3]));

  // APB
  lodm_tb_apb apb (.clk(clk_apb), .rst_n(rst_apb_n), .psel(apb_psel), .penable(apb_penable),
                   .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata), .prdata(apb_prdata),
                   .pready(apb_pready), .pslverr(apb_pslverr));

  // RUN CONTROL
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
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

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

  // every slice has sent the JC of slot 19 in this multiframe
  task automatic wait_last_jc(int multiframe);
    while (!multiframe_after(source_multiframe[0], multiframe) &&
           !(source_multiframe[0] == multiframe && source0.omfi == 19 && source0.row >= 1))
      @(posedge clk_apb);
  endtask

  // BRING-UP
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
    for (int p = 0; p < PORTS; p++) begin
      polls = 0;
      do begin
        apb.read(reg_port_status(p), value);
        polls++;
      end while (value[1] && polls < 200);
      if (value[1] || !value[0] || int'(value[12:8]) != port_slot_count(p))
        fail($sformatf("PORT_STATUS[%0d] = %08h, expected accepted with %0d slots", p, value, port_slot_count(p)));
    end
    note($sformatf("configuration done at slice 0 OMFI %0d of multiframe %0d", source_omfi[0],
                   source_multiframe[0]));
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
  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      apb.read(reg_overrun_count(p), value);
      if (value[15:0] != 0)
        fail($sformatf("OVERRUN_COUNT[%0d] = %0d, no overrun expected", p, value[15:0]));
      apb.read(reg_jc_error_count(p), value);
      if (int'(value[15:0]) != jc_bad_sent[p])
        fail($sformatf("JC_ERROR_COUNT[%0d] = %0d, expected %0d", p, value[15:0], jc_bad_sent[p]));
    end
    apb.check(REG_IRQ_STATUS, 32'h0000_F00F, 32'h0, "overrun and bad JC causes");
  endtask

  // Every client delivers, and was released exactly once, since no run here squelches one.
  task automatic check_clients(string when);
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c]) begin
        if (!sb_delivering(c))
          fail($sformatf("%s: client %0d is not delivering (last multiframe %0d, synced %0d, words %0d)", when, c,
                         sb_multiframe[c], sb_synced[c], sb_words[c]));
        if (sb_releases[c] != 1)
          fail($sformatf("%s: client %0d was released %0d times", when, c, sb_releases[c]));
      end
  endtask

  function automatic logic [15:0] jc_sent_of(int s, int ts);
    case (s)
      0: return source0.jc_sent[ts];
      1: return source1.jc_sent[ts];
      2: return source2.jc_sent[ts];
      default: return source3.jc_sent[ts];
    endcase
  endfunction

  // JC QUEUE
  // Every slot is a one-slot client, and slot ts of every slice belongs to engine ts mod 4, so in each frame
  // slices 1 to 3 report JC for one engine in the same core cycle. Slice 0 runs one word behind them and
  // reports for that engine a cycle or two later, while the three wait. Within its engine a slice's clients
  // sit in their own group of eight: slice 1 from 0, slice 2 from 8, slice 3 from 16, slice 0 from 24.
  function automatic int queue_client(int s, int ts);
    int group [SLICES] = '{24, 0, 8, 16};
    return 32 * (ts % 4) + group[s] + ts / 4;
  endfunction

  // Even slots start near 341 and odd slots near its ten-bit complement, and each slice has its own bits
  // 6:5, so every bit of each slice's expected Cm is 0 on some stepping slots and 1 on others, and clients of
  // one slot number differ from slice to slice.
  function automatic int queue_base(int s, int ts);
    return (ts % 2 == 0 ? 341 : 682) ^ (ts / 2) ^ (s << 5);
  endfunction

  // slots 4 to 19 have a decoded Cm from multiframe 1, so their steps of one in multiframe 2 are decoded
  function automatic int queue_step(int ts);
    if (ts < 4)
      return 0;
    return (ts / 2) % 2 == 0 ? 1 : -1;
  endfunction

  task automatic test_jcqueue();
    watchdog(70000);
    map_clear();
    for (int s = 0; s < SLICES; s++)
      for (int ts = 0; ts < SLOTS_PER_SLICE; ts++)
        map_assign(queue_client(s, ts), s, ts, 1);
    map_done();
    for (int s = 0; s < SLICES; s++)
      for (int ts = 0; ts < SLOTS_PER_SLICE; ts++)
        cm_plan[20 * s + ts] = queue_base(s, ts);
    release_resets();

    // Slices 1 to 3 start at one falling edge and slice 0 at the next. The slice clocks fall together, so
    // the rising edge between the two is awaited first.
    @(negedge clk_sl[1]);
    source1.start(0, 252, 1);
    source2.start(0, 252, 1);
    source3.start(0, 252, 1);
    @(posedge clk_sl[0]);
    @(negedge clk_sl[0]);
    source0.start(0, 252, 1);
    configure();

    // JC sent in multiframe 2, used in 3
    wait_last_jc(1);
    for (int s = 0; s < SLICES; s++)
      for (int ts = 0; ts < SLOTS_PER_SLICE; ts++)
        cm_plan[20 * s + ts] = queue_base(s, ts) + queue_step(ts);
    wait_multiframe(3);
    for (int s = 0; s < SLICES; s++)
      if (jc_sent_of(s, 5) !== {14'(queue_base(s, 5)) ^ JC_INCREMENT_MASK, 2'b10} ||
          jc_sent_of(s, 7) !== {14'(queue_base(s, 7)) ^ JC_DECREMENT_MASK, 2'b01})
        fail($sformatf("slice %0d: the steps of slots 5 and 7 were not sent by inversion", s));
    wait_release(2);
    for (int n = 0; n < SLOTS; n++)
      if (cm_history[n][3] != queue_base(n / 20, n % 20) + queue_step(n % 20))
        fail($sformatf("slot %0d: the bench's own decode gives Cm %0d in multiframe 3", n, cm_history[n][3]));
    wait_frames(2);
    check_counters();
    check_clients("jcqueue");
  endtask

  // FULL PORT OF ONE-SLOT CLIENTS
  // Port 1 carries 25 one-slot clients at Cm 952 and one word per slice clock, the most that the
  // specification lets a port sustain, with clients 32 to 56 at list positions 0 to 24. Their last slots are
  // at ts 13 to 19, so their JCs of multiframe 1 come after the configuration. A full multiframe at that rate
  // must pass without an overrun.
  task automatic test_port25();
    watchdog(60000);
    map_clear();
    for (int k = 0; k < 25; k++)
      map_assign(32 + k, k % 4, 13 + k / 4, 1);
    map_done();
    release_resets();
    source0.start(8, 252, 1);
    source1.start(8, 252, 1);
    source2.start(8, 252, 1);
    source3.start(8, 252, 1);
    configure();
    wait_release(14);
    wait_multiframe(3);
    wait_frames(1);
    check_counters();
    check_clients("port25");
  endtask

  // MAIN
  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "jcqueue";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    $display("test %s seed %0d", test_name, seed);
    // Every reset is asserted at time 0, before the first clock edge.
    set_resets(1'b1);
    #0 set_resets(1'b0);
    #1;
    case (test_name)
      "jcqueue": test_jcqueue();
      "port25": test_port25();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
