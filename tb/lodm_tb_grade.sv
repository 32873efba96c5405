// Sustained workload of lodm_top at the core clock period given by +period_ns, with the released bench's models.
`timescale 1ns/1ps
module lodm_tb_grade;
  import lodm_tb_pkg::*;

  // CLOCKS
  // The core period comes from +period_ns, as the sign-off command gives the first clock of the design. Its
  // edges are placed on the exact half period and rounded to the picosecond, so the mean period is the grade's.
  // Slice and APB clocks are those of the released bench.
  localparam real DEFAULT_CORE_PERIOD = 0.8333;
  localparam realtime SLICE_HIGH = 0.571;
  localparam realtime SLICE_LOW = 0.572;
  localparam realtime APB_HALF = 5.0;
  localparam real REQUIRED_GBPS = 421.0;

  function automatic real plusarg_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = DEFAULT_CORE_PERIOD;
    return period;
  endfunction

  real core_period = plusarg_period();
  real core_next = 0.0;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_sl [SLICES];

  always begin
    core_next = core_next + core_period / 2.0;
    #(core_next - $realtime) clk_core = 1'b1;
    core_next = core_next + core_period / 2.0;
    #(core_next - $realtime) clk_core = 1'b0;
  end

  always begin
    #APB_HALF clk_apb = 1'b1;
    #APB_HALF clk_apb = 1'b0;
  end

  // the seed moves the common phase of the slice clocks against the core clock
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

  // FRAME CROSS-CHECK
  // A second source of slice 1, started at frame 0, must give the model's first three frames.
  logic [127:0] shadow_data;
  logic shadow_valid;
  logic shadow_sof;
  logic [127:0] model_frames [3 * FRAME_WORDS];
  int shadow_index = 0;
  int shadow_mismatches = 0;
  bit shadow_compare = 0;

  lodm_tb_source #(.SLICE(1), .SHADOW(1)) shadow (.clk(clk_sl[1]), .data(shadow_data), .valid(shadow_valid),
                                                  .sof(shadow_sof));

  always @(posedge clk_sl[1])
    if (shadow_compare && shadow_valid && shadow_index < 3 * FRAME_WORDS) begin
      if (shadow_data !== model_frames[shadow_index]) begin
        shadow_mismatches++;
        if (shadow_mismatches <= 4)
          fail($sformatf("frame source: frame %0d word %0d is %032h, the model's is %032h",
                         shadow_index / FRAME_WORDS, shadow_index % FRAME_WORDS, shadow_data,
                         model_frames[shadow_index]));
      end
      shadow_index++;
      if (shadow_index == 3 * FRAME_WORDS) begin
        note($sformatf("frame source matches the model's three frames but for %0d words", shadow_mismatches));
        shadow.running = 0;
      end
    end

  // FABRIC PORTS
  // The monitors judge no word from the first core edge in reset until three edges after its release.
  logic core_quiet = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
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

  task automatic wait_frames(int count);
    int target = source0.frames + count;
    while (source0.frames < target)
      @(posedge clk_apb);
  endtask

  // CASE
  // The workload case of tests/cases: all 80 slots, 20 a port, Cm 952 in every multiframe.
  logic [7:0] case_slotmap [SLOTS];
  logic [7:0] case_clients [CLIENTS];
  logic [15:0] case_cm [CLIENTS];

  function automatic void case_load(string name);
    $readmemh({"tests/cases/", name, ".slotmap.hex"}, case_slotmap);
    $readmemh({"tests/cases/", name, ".clients.hex"}, case_clients);
    $readmemh({"tests/cases/", name, ".cm.hex"}, case_cm);
    map_clear();
    for (int n = 0; n < SLOTS; n++)
      if (case_slotmap[n][7])
        map_client[n] = int'(case_slotmap[n][6:0]);
    for (int c = 0; c < CLIENTS; c++)
      client_enable[c] = case_clients[c][0];
    map_build_lists();
    plan_clear();
    sb_clear();
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c] && client_last[c] >= 0)
        cm_plan[client_last[c]] = int'(case_cm[c]);
  endfunction

  // BRING-UP
  // MFAS starts at 252, so the payload type and the MSI bytes come early. OMFI 15 puts the first multiframe
  // boundary five frames in, and the clients are released at the first data group of multiframe 3.
  task automatic bring_up(int first_omfi);
    #60;
    set_resets(1'b1);
    repeat (4) @(posedge clk_apb);
    port0.checking = 1;
    port1.checking = 1;
    port2.checking = 1;
    port3.checking = 1;
    for (int s = 0; s < SLICES; s++) begin
      case (s)
        0: source0.start(first_omfi, 252, 1);
        1: source1.start(first_omfi, 252, 1);
        2: source2.start(first_omfi, 252, 1);
        default: source3.start(first_omfi, 252, 1);
      endcase
    end
    for (int s = 0; s < SLICES; s++)
      apb.write(reg_slice_ctrl(s), 32'h1);
    for (int n = 0; n < SLOTS; n++)
      if (map_client[n] >= 0)
        apb.write(reg_slot_map(n), {24'h0, 1'b1, 7'(map_client[n])});
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c])
        apb.write(reg_client(c), 32'h1);
    check_ports();
    note($sformatf("configuration done at slice 0 OMFI %0d of multiframe %0d", source_omfi[0],
                   source_multiframe[0]));
  endtask

  task automatic check_ports();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      int count = port_slot_count(p);
      int polls = 0;
      do begin
        apb.read(reg_port_status(p), value);
        polls++;
      end while (value[1] && polls < 200);
      if (value[1] || value[0] !== 1'b1 || int'(value[12:8]) != count)
        fail($sformatf("PORT_STATUS[%0d] = %08h, expected accepted with %0d slots", p, value, count));
    end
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

  // THROUGHPUT
  // Client payload words accepted at the four fabric ports over whole frames of slice 0.
  task automatic measure_throughput(int frames);
    realtime from_ns;
    realtime to_ns;
    int words = 0;
    real gbps;
    for (int p = 0; p < PORTS; p++)
      port_window_words[p] = 0;
    from_ns = $realtime;
    wait_frames(frames);
    to_ns = $realtime;
    for (int p = 0; p < PORTS; p++)
      words += port_window_words[p];
    gbps = words * 128.0 / (to_ns - from_ns);
    $display("FIGURE out_gbps %0.1f", gbps);
    $display("FIGURE measure_from_ns %0.0f", from_ns);
    $display("FIGURE measure_to_ns %0.0f", to_ns);
    if (gbps < REQUIRED_GBPS)
      fail($sformatf("client payload %0.1f Gb/s at the fabric ports, below %0.0f", gbps, REQUIRED_GBPS));
  endtask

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
  endtask

  task automatic check_delivering();
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c] && !sb_delivering(c))
        fail($sformatf("client %0d is not delivering (last multiframe %0d, synced %0d, words %0d)", c,
                       sb_multiframe[c], sb_synced[c], sb_words[c]));
  endtask

  // MAIN
  string test_name = "workload";
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    // every reset is asserted at time 0, after a rising edge so that its fall is seen from any start state
    set_resets(1'b1);
    #0 set_resets(1'b0);
    #1;
    if (test_name != "workload")
      fail($sformatf("unknown test %s", test_name));
    else begin
      watchdog(70000);
      case_load("workload");
      $readmemh("tests/cases/workload.frames.hex", model_frames);
      shadow.start(0, 0, 0);
      shadow_compare = 1;
      bring_up(15);
      wait_release(40);
      repeat (100) @(posedge clk_core);
      measure_throughput(2);
      check_counters();
      check_delivering();
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
