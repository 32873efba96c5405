// Runs of lodm_top at the core clock period given by +period_ns, with the released bench's models.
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
  localparam real SLICE_PERIOD = 1.143;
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
  bit core_hold = 0;                      // rising edges are skipped, the phase is kept
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_sl [SLICES];

  always begin
    core_next = core_next + core_period / 2.0;
    #(core_next - $realtime) clk_core = !core_hold;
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

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // SOURCE CONTROL
  function automatic void source_start(int s, int first_omfi, int first_mfas);
    case (s)
      0: source0.start(first_omfi, first_mfas, 1);
      1: source1.start(first_omfi, first_mfas, 1);
      2: source2.start(first_omfi, first_mfas, 1);
      default: source3.start(first_omfi, first_mfas, 1);
    endcase
  endfunction

  function automatic void source_errors(int s, int fas, int omfi, int bip);
    case (s)
      0: begin source0.fas_bad_frames = fas; source0.omfi_bad_frames = omfi; source0.bip_bad_frames = bip; end
      1: begin source1.fas_bad_frames = fas; source1.omfi_bad_frames = omfi; source1.bip_bad_frames = bip; end
      2: begin source2.fas_bad_frames = fas; source2.omfi_bad_frames = omfi; source2.bip_bad_frames = bip; end
      default: begin source3.fas_bad_frames = fas; source3.omfi_bad_frames = omfi; source3.bip_bad_frames = bip; end
    endcase
  endfunction

  function automatic void source_mfas_cycle(int s, int first, int last);
    case (s)
      0: begin source0.mfas_first = first; source0.mfas_last = last; end
      1: begin source1.mfas_first = first; source1.mfas_last = last; end
      2: begin source2.mfas_first = first; source2.mfas_last = last; end
      default: begin source3.mfas_first = first; source3.mfas_last = last; end
    endcase
  endfunction

  function automatic void source_msi(int s, int ts, logic [15:0] value);
    case (s)
      0: begin source0.msi_override[ts] = value; source0.msi_force[ts] = 1; end
      1: begin source1.msi_override[ts] = value; source1.msi_force[ts] = 1; end
      2: begin source2.msi_override[ts] = value; source2.msi_force[ts] = 1; end
      default: begin source3.msi_override[ts] = value; source3.msi_force[ts] = 1; end
    endcase
  endfunction

  function automatic void source_msi_error(int s, int ts, int count);
    case (s)
      0: source0.msi_errors[ts] = count;
      1: source1.msi_errors[ts] = count;
      2: source2.msi_errors[ts] = count;
      default: source3.msi_errors[ts] = count;
    endcase
  endfunction

  function automatic void source_run(int s, bit on);
    case (s)
      0: source0.running = on;
      1: source1.running = on;
      2: source2.running = on;
      default: source3.running = on;
    endcase
  endfunction

  function automatic int source_column(int s);
    case (s)
      0: return source0.column;
      1: return source1.column;
      2: return source2.column;
      default: return source3.column;
    endcase
  endfunction

  function automatic void source_credit(int s, real words);
    case (s)
      0: source0.credit = source0.credit + words;
      1: source1.credit = source1.credit + words;
      2: source2.credit = source2.credit + words;
      default: source3.credit = source3.credit + words;
    endcase
  endfunction

  function automatic void source_rate(int s, int numerator, int denominator);
    case (s)
      0: begin source0.rate_numerator = numerator; source0.rate_denominator = denominator; end
      1: begin source1.rate_numerator = numerator; source1.rate_denominator = denominator; end
      2: begin source2.rate_numerator = numerator; source2.rate_denominator = denominator; end
      default: begin source3.rate_numerator = numerator; source3.rate_denominator = denominator; end
    endcase
  endfunction

  // A source is paused between negative edges, so each posedge sees one decision.
  task automatic emit_payload(int s, int words);
    int sent = 0;
    while (sent < words) begin
      @(negedge clk_sl[s]);
      if (source_column(s) != 0)
        sent++;
      source_run(s, 1'b1);
    end
    @(negedge clk_sl[s]);
    source_run(s, 1'b0);
  endtask

  // REGISTERS
  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    apb.check(address, mask, expected, what);
  endtask

  // An unlisted address and a write during a core reset must complete with an error.
  task automatic expect_error(bit write, logic [11:0] address, string what);
    logic [31:0] value;
    bit error;
    int status;
    apb.access(write, address, 32'hFFFF_FFFF, value, error, status);
    if (status != 0 || !error || value !== 32'h0)
      fail($sformatf("%s: access to %03h gave status %0d error %b data %08h, expected an error response", what,
                     address, status, error, value));
  endtask

  task automatic read_accepted(int s, int ts, output logic [31:0] value);
    int reads = 0;
    apb.write(reg_msi_select(s), 32'(ts));
    do begin
      apb.read(reg_accepted_msi(s), value);
      reads++;
    end while (int'(value[28:24]) != ts && reads < 8);
    if (int'(value[28:24]) != ts)
      fail($sformatf("ACCEPTED_MSI[%0d] echoes slot %0d after %0d reads, selected %0d", s, value[28:24], reads, ts));
  endtask

  task automatic expect_accepted(int s, int ts, bit valid, logic [15:0] accepted, string what);
    logic [31:0] value;
    logic [31:0] expected = valid ? {15'h0, 1'b1, accepted} : 32'h0;
    read_accepted(s, ts, value);
    if (value[16:0] !== expected[16:0])
      fail($sformatf("%s: slice %0d slot %0d ACCEPTED_MSI reads %08h, expected valid %b value %04h", what, s, ts,
                     value, valid, accepted));
  endtask

  // CONFIGURATION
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

  task automatic start_sources(int first_omfi, int first_mfas);
    for (int s = 0; s < SLICES; s++)
      source_start(s, first_omfi, first_mfas);
  endtask

  task automatic configure();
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

  // MFAS starts at 252, so the payload type comes early. OMFI 15 puts the first multiframe boundary five
  // frames in, and the clients are released at the first data group of multiframe 3.
  task automatic bring_up(int first_omfi);
    release_resets();
    start_sources(first_omfi, 252);
    configure();
  endtask

  // A long map is written before the sources start, so that no JC of a mapped slot comes before its entry.
  task automatic bring_up_configured(int first_omfi);
    release_resets();
    configure();
    start_sources(first_omfi, 252);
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

  task automatic check_counters(logic [3:0] overrun_allowed);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      apb.read(reg_overrun_count(p), value);
      if (value[15:0] != 0 && !overrun_allowed[p])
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

  // every client has sent a word of the current multiframe and was never restarted
  task automatic check_current();
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c] && (!sb_synced[c] || sb_multiframe[c] != line_multiframe() || sb_releases[c] != 1))
        fail($sformatf("client %0d: last word in multiframe %0d, synced %0d, releases %0d, at multiframe %0d", c,
                       sb_multiframe[c], sb_synced[c], sb_releases[c], line_multiframe()));
  endtask

  // in frame, no loss of frame, in multiframe, no MSI mismatch, no overflow
  task automatic check_slices_up(logic [7:0] payload_type, string what);
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'hFFFF_FF2F, {16'h0, payload_type, 8'h05}, what);
  endtask

  // WORKLOAD
  // The workload case of tests/cases: all 80 slots, 20 a port, Cm 952 in every multiframe.
  task automatic test_workload();
    watchdog(70000);
    case_load("workload");
    $readmemh("tests/cases/workload.frames.hex", model_frames);
    shadow.start(0, 0, 0);
    shadow_compare = 1;
    bring_up(15);
    wait_release(40);
    repeat (100) @(posedge clk_core);
    measure_throughput(2);
    check_counters(4'b0000);
    check_delivering();
  endtask

  // ALARMS
  // No clients and no slice enabled, so only the overhead checks raise causes.
  task automatic wait_status(int s, logic [31:0] mask, logic [31:0] expected, int frames, string what);
    logic [31:0] value;
    int limit = source0.frames + frames;
    do
      apb.read(reg_slice_status(s), value);
    while ((value & mask) !== (expected & mask) && source0.frames < limit);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: SLICE_STATUS[%0d] reads %08h, expected %08h under mask %08h within %0d frames", what, s,
                     value, expected, mask, frames));
  endtask

  // written once as it is and once inverted, so that every bit of every entry takes both values
  function automatic logic [7:0] slot_pattern(int n);
    return 8'((n * 37) ^ (n[0] ? 8'h55 : 8'hAA));
  endfunction

  task automatic check_registers();
    logic [31:0] value;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb.write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_error(1'b0, 12'h004, "unlisted address");
    expect_error(1'b1, 12'h018, "unlisted address");
    expect_error(1'b0, 12'h0C0, "unlisted address");
    expect_error(1'b0, 12'h640, "unlisted address");
    expect_error(1'b1, 12'hFFC, "unlisted address");
    // SLOT MAP AND CLIENT TABLES
    for (int n = 0; n < SLOTS; n++)
      apb.write(reg_slot_map(n), 32'hFFFF_FF00 | 32'(slot_pattern(n)));
    for (int n = 0; n < SLOTS; n++)
      expect_reg(reg_slot_map(n), 32'hFFFF_FFFF, 32'(slot_pattern(n)), "SLOT_MAP");
    for (int n = 0; n < SLOTS; n++)
      apb.write(reg_slot_map(n), 32'(8'(~slot_pattern(n))));
    for (int n = 0; n < SLOTS; n++)
      expect_reg(reg_slot_map(n), 32'hFFFF_FFFF, 32'(8'(~slot_pattern(n))), "SLOT_MAP inverted");
    for (int c = 0; c < CLIENTS; c += 3)
      apb.write(reg_client(c), 32'hFFFF_FFFF);
    for (int c = 0; c < CLIENTS; c += 2)
      expect_reg(reg_client(c), 32'hFFFF_FFFF, (c % 3 == 0) ? 32'h1 : 32'h0, "CLIENT");
    for (int c = 0; c < CLIENTS; c += 3)
      apb.write(reg_client(c), 32'h0);
    // PER-SLICE REGISTERS
    for (int s = 0; s < SLICES; s++) begin
      apb.write(reg_msi_select(s), 32'hFFFF_FFE0 | 32'(s + 17));
      expect_reg(reg_msi_select(s), 32'hFFFF_FFFF, 32'(s + 17), "MSI_SELECT");
      apb.write(reg_msi_select(s), 32'h0);
      for (int w = 0; w < 5; w++) begin
        apb.write(reg_expected_msi(s, w), 32'h0123_4567 ^ 32'(32'h1111_1111 * (4 * s + w)));
        expect_reg(reg_expected_msi(s, w), 32'hFFFF_FFFF, 32'h0123_4567 ^ 32'(32'h1111_1111 * (4 * s + w)),
                   "EXPECTED_MSI");
      end
      apb.write(reg_slice_status(s), 32'hFFFF_FFFF);
      apb.write(reg_msi_mismatch(s), 32'hFFFF_FFFF);
      expect_reg(reg_msi_mismatch(s), 32'hFFFF_FFFF, 32'h0, "MSI_MISMATCH after a write");
      expect_reg(reg_slice_ctrl(s), 32'hFFFF_FFFF, 32'h0, "SLICE_CTRL");
    end
    apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h00FF_FFFF, "IRQ_ENABLE");
    apb.write(REG_IRQ_ENABLE, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      apb.write(reg_overrun_count(p), 32'hFFFF);
      expect_reg(reg_overrun_count(p), 32'hFFFF_FFFF, 32'h0, "OVERRUN_COUNT");
      expect_reg(reg_jc_error_count(p), 32'hFFFF_FFFF, 32'h0, "JC_ERROR_COUNT");
    end
  endtask

  // reads every slice in turn and fails at the first status that leaves the expected value
  task automatic hold_status(logic [31:0] mask, logic [31:0] expected [SLICES], int frames, string what);
    logic [31:0] value;
    int limit = source0.frames + frames;
    while (source0.frames < limit)
      for (int s = 0; s < SLICES; s++) begin
        apb.read(reg_slice_status(s), value);
        if ((value & mask) !== (expected[s] & mask)) begin
          fail($sformatf("%s: SLICE_STATUS[%0d] reads %08h, expected %08h under mask %08h", what, s, value,
                         expected[s], mask));
          return;
        end
      end
  endtask

  task automatic test_alarms();
    logic [31:0] up [SLICES] = '{32'h5, 32'h5, 32'h5, 32'h5};
    watchdog(80000);
    map_clear();
    map_done();
    release_resets();
    start_sources(15, 252);

    // ACQUISITION
    // In frame after two good FAS, loss of frame until eight frames in frame.
    wait_frames(3);
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'hFFFF_FFF3, 32'h0000_0003, "in frame, loss of frame not yet cleared");
    wait_frames(2);
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'h0000_0003, 32'h0000_0003, "five frames after acquisition");
    wait_frames(6);
    check_slices_up(8'h22, "after acquisition");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no cause after acquisition");

    // BIP-8 AND REGISTERS
    for (int s = 0; s < SLICES; s++)
      source_errors(s, 0, 0, s + 1);
    check_registers();
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'hFFFF_0007, {16'(s + 1), 16'h0005}, "BIP-8 errored frames");

    // FAS AND OMFI BELOW THE THRESHOLD
    // Slices 0 and 1 take the FAS errors, slices 2 and 3 the OMFI errors.
    source_errors(0, 4, 0, 0);
    source_errors(1, 4, 0, 0);
    source_errors(2, 0, 4, 0);
    source_errors(3, 0, 4, 0);
    hold_status(32'h0000_0007, up, 6, "four bad FAS or wrong OMFI");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no cause below the thresholds");

    // ABOVE THE THRESHOLD
    // Fourteen bad FAS: out of frame after five, loss of frame eight frame periods later. Five wrong OMFI
    // take a slice out of multiframe, and it returns by itself.
    apb.write(REG_IRQ_ENABLE, 32'h0000_0030);
    source_errors(0, 14, 0, 0);
    source_errors(1, 14, 0, 0);
    source_errors(2, 0, 5, 0);
    source_errors(3, 0, 5, 0);
    wait_status(0, 32'h0000_0007, 32'h0000_0000, 7, "out of frame after five bad FAS");
    wait_status(1, 32'h0000_0007, 32'h0000_0000, 2, "out of frame after five bad FAS");
    wait_status(2, 32'h0000_0007, 32'h0000_0001, 2, "out of multiframe after five wrong OMFI");
    wait_status(3, 32'h0000_0007, 32'h0000_0001, 2, "out of multiframe after five wrong OMFI");
    wait_status(2, 32'h0000_0007, 32'h0000_0005, 6, "in multiframe again");
    wait_status(3, 32'h0000_0007, 32'h0000_0005, 2, "in multiframe again");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no cause before loss of frame");
    wait_status(0, 32'h0000_0003, 32'h0000_0002, 10, "loss of frame");
    wait_status(1, 32'h0000_0003, 32'h0000_0002, 2, "loss of frame");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0030, "loss of frame causes");
    if (apb_irq !== 1'b1)
      fail("apb_irq low with loss of frame causes enabled");
    apb.write(REG_IRQ_ENABLE, 32'h0000_0010);
    apb.write(REG_IRQ_STATUS, 32'h0000_0010);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0020, "loss of frame cause of slice 1 after clearing slice 0");
    @(posedge clk_apb);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with its only pending cause disabled");
    apb.write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    apb.write(REG_IRQ_ENABLE, 32'h0);

    // RECOVERY
    wait_status(0, 32'h0000_0003, 32'h0000_0003, 12, "in frame again, loss of frame held");
    wait_status(1, 32'h0000_0003, 32'h0000_0003, 2, "in frame again, loss of frame held");
    wait_status(0, 32'h0000_0007, 32'h0000_0005, 14, "loss of frame cleared");
    wait_status(1, 32'h0000_0007, 32'h0000_0005, 2, "loss of frame cleared");
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'hFFFF_0000, {16'(s + 1), 16'h0}, "BIP-8 count after the alarms");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no cause after the recovery");
  endtask

  // ONE-SLOT CLIENTS
  // Every slot is the last slot of its own client, so every slot's JC is decoded and used. Slot ts of slice s
  // goes to port ts mod 4 as client k = 5s + ts / 4 of that port, so slice 3 carries clients with bit 4 set.
  // Clients 18 and 19 are numbered 25 and 26 instead, so the last two operations of each round differ in
  // bit 0 and bit 1 of the client number.
  function automatic void map_singles();
    int k;
    map_clear();
    for (int s = 0; s < SLICES; s++)
      for (int ts = 0; ts < SLOTS_PER_SLICE; ts++) begin
        k = 5 * s + ts / 4;
        if (k >= 18)
          k = k + 7;
        map_assign(32 * (ts % 4) + k, s, ts, 1);
      end
    map_done();
  endfunction

  function automatic int singles_base(int n);
    return 100 + (341 ^ (7 * n)) % 800;
  endfunction

  // Cm of slot n for the JCs of multiframe m: a step of +1, a step of -1 back, with CRC errors, steps of +2
  // by inversion and a count above 952 on some slots in multiframe 4.
  function automatic void singles_plan(int m);
    for (int n = 0; n < SLOTS; n++) begin
      int ts = n % 20;
      case (m)
        3: cm_plan[n] = singles_base(n) + 1;
        4: begin
          cm_plan[n] = singles_base(n);
          if (ts % 5 == 1)
            jc_bad_multiframe[n] = 4;
          if (ts % 5 == 3)
            cm_plan[n] = singles_base(n) + 3;
          if (ts % 5 == 4 && n / 20 == 1) begin
            jc_bad_multiframe[n] = 4;
            jc_bad_kind[n] = 1;
          end
        end
        default: cm_plan[n] = singles_base(n);
      endcase
    end
  endfunction

  // After every JC3 on slice 0 the source waits five words and gets the credit back, so the report waits for
  // its payload word while the slot's new Cm is written.
  bit pause_after_jc3 = 0;
  int paused_frame = -1;

  always @(negedge clk_sl[0])
    if (pause_after_jc3 && source0.running && source0.row == 2 && source0.column == 1 &&
        paused_frame != source0.frames) begin
      paused_frame = source0.frames;
      source0.running = 0;
      repeat (5) @(negedge clk_sl[0]);
      source0.running = 1;
      source_credit(0, 5.0 * 16.0 / 17.0);
    end

  task automatic test_singles();
    int multiframe;
    watchdog(110000);
    map_singles();
    singles_plan(2);
    for (int s = 0; s < SLICES; s++)
      source_rate(s, 16, 17);
    pause_after_jc3 = 1;
    bring_up_configured(15);

    // JC STEPS
    // The plan for multiframe m + 1 is set in the last frame of m, after its JC is sent.
    for (multiframe = 3; multiframe <= 5; multiframe++) begin
      while (source_multiframe[0] != multiframe - 1 || source_omfi[0] != 19 || source0.row < 1)
        @(posedge clk_apb);
      singles_plan(multiframe);
      if (multiframe == 3) begin
        wait_release(4);
        for (int p = 0; p < PORTS; p++)
          apb.write(reg_client(32 * p + 20), 32'h0);
      end
    end

    // RESULTS
    // No JC is sent bad in multiframe 5, so the counters are settled.
    while (source_multiframe[0] != 5 || source_omfi[0] < 4)
      @(posedge clk_apb);
    check_counters(4'b0000);
    check_current();
    check_slices_up(8'h22, "one-slot clients");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_F000, "bad JC causes only");
  endtask

  // FIFO OVERFLOW
  // Slices enabled and no clients. While the core clock is held the slices keep writing into their FIFOs.
  task automatic hold_core(realtime length);
    @(negedge clk_core);
    core_hold = 1;
    #(length);
    core_hold = 0;
  endtask

  task automatic expect_overflow(logic [3:0] overflow, string what);
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'h0000_0020, {26'h0, overflow[s], 5'h0}, what);
  endtask

  // Sources stop and the FIFOs drain, then every slice sends exactly this many payload words into a FIFO that
  // nobody reads.
  task automatic fill_fifos(int words);
    for (int s = 0; s < SLICES; s++)
      source_run(s, 1'b0);
    wait_core(40);
    @(negedge clk_core);
    core_hold = 1;
    fork
      emit_payload(0, words);
      emit_payload(1, words);
      emit_payload(2, words);
      emit_payload(3, words);
    join
    #20;
    core_hold = 0;
    wait_core(40);
    for (int s = 0; s < SLICES; s++)
      source_run(s, 1'b1);
  endtask

  task automatic reset_slices(realtime length);
    for (int s = 0; s < SLICES; s++)
      rst_sl_n[s] = 1'b0;
    #(length);
    for (int s = 0; s < SLICES; s++)
      rst_sl_n[s] = 1'b1;
  endtask

  task automatic test_overflow();
    watchdog(60000);
    map_clear();
    map_done();
    release_resets();
    start_sources(15, 252);
    for (int s = 0; s < SLICES; s++)
      apb.write(reg_slice_ctrl(s), 32'h1);
    for (int s = 0; s < SLICES; s++)
      wait_status(s, 32'h0000_0017, 32'h0000_0015, 14, "live before the overflow");
    expect_overflow(4'b0000, "no overflow with the core clock running");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no cause before the overflow");

    // CORE CLOCK HELD
    // The last access before the hold clears every cause, so a bridge that repeats an access would clear
    // the overflow causes again.
    apb.write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    hold_core(100);
    #300;
    expect_reg(REG_IRQ_STATUS, 32'h00F0_0000, 32'h00F0_0000, "overflow causes");
    expect_overflow(4'b1111, "core clock held for 100 ns");
    apb.write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    expect_overflow(4'b1111, "overflow after its cause is cleared");
    rst_sl_n[2] = 1'b0;
    #(4 * SLICE_PERIOD);
    rst_sl_n[2] = 1'b1;
    #300;
    expect_overflow(4'b1011, "after the reset of slice 2");
    expect_reg(REG_IRQ_STATUS, 32'h00F0_0000, 32'h0, "no overflow cause from the slice reset");

    // CORE RESET
    // The slices keep their bits, so the first status after the handshake raises the causes again.
    rst_core_n = 1'b0;
    #(4 * core_period);
    rst_core_n = 1'b1;
    #300;
    expect_reg(REG_IRQ_STATUS, 32'h00F0_0000, 32'h00B0_0000, "overflow causes after the core reset");
    for (int s = 0; s < SLICES; s++)
      apb.write(reg_slice_ctrl(s), 32'h1);

    // EXACT FILLS
    // Eight words fit and nine do not, at several phases of the pointers.
    reset_slices(4 * SLICE_PERIOD);
    for (int s = 0; s < SLICES; s++)
      wait_status(s, 32'h0000_0027, 32'h0000_0005, 14, "in multiframe after the slice resets");
    for (int fill = 0; fill < 5; fill++) begin
      fill_fifos(8);
      expect_overflow(4'b0000, $sformatf("fill %0d of eight words", fill));
      for (int s = 0; s < SLICES; s++)
        emit_payload(s, 1 + fill);
    end
    fill_fifos(9);
    expect_overflow(4'b1111, "fill of nine words");
  endtask

  // READY PATTERNS
  // Client 12 starts at list position 16 of engine 0, behind client 0's sixteen slots. Engine 1 has one client
  // on slots of slices 0 and 2 that engines 0 and 3 also read. Ports 1 to 3 first stall in bursts and at
  // random. Then ports 0 and 3 stall together for 60 or 90 cycles, within the 100 that the specification
  // tolerates, and catch up on older rounds, so engine 1 loses the banks of slices 0 and 2 to them and its
  // request queue fills to all 12 entries.
  function automatic void map_ready();
    map_clear();
    map_assign(0, 0, 0, 5);
    map_assign(0, 2, 0, 11);
    map_assign(12, 1, 0, 4);
    map_assign(33, 0, 10, 10);
    map_assign(33, 2, 11, 9);
    map_assign(64, 1, 4, 12);
    map_assign(100, 0, 5, 5);
    map_assign(100, 3, 0, 11);
    map_assign(101, 1, 16, 4);
    map_done();
  endfunction

  task automatic test_ready();
    watchdog(70000);
    map_ready();
    bring_up(15);
    wait_release(40);

    // BURSTS AND RANDOM READY
    port1.ready_mode = 2;
    port1.ready_percent = 85;
    port2.ready_mode = 1;
    port2.ready_percent = 75;
    port3.ready_mode = 1;
    port3.ready_percent = 85;
    wait_frames(4);
    port1.ready_mode = 0;
    port2.ready_mode = 0;
    port3.ready_mode = 0;

    // STALLS OF PORTS 0 AND 3
    for (int stall = 0; stall < 10; stall++) begin
      wait_core(350 + 41 * stall);
      port0.ready_mode = 3;
      port3.ready_mode = 3;
      wait_core(stall % 2 == 0 ? 60 : 90);
      port0.ready_mode = 0;
      port3.ready_mode = 0;
    end
    wait_frames(1);
    check_counters(4'b0000);
    check_delivering();
  endtask

  // MSI
  // MFAS runs 6 to 23, so slots 2 to 10 are received every 18 frames. Slot 3 is sent unavailable, slot 4
  // unoccupied and slot 5 + s with port number bits, so these three mismatch the expected bytes once accepted.
  localparam int MSI_FIRST_SLOT = 2;
  localparam int MSI_LAST_SLOT = 10;

  function automatic logic [15:0] msi_sent_value(int s, int ts);
    logic [7:0] first = 8'h80;
    logic [7:0] second = {1'b1, 7'(16 * s + ts)};
    if (ts == 3)
      first = 8'h00;
    if (ts == 5 + s)
      first = 8'h91;
    if (ts == 4)
      second[7] = 1'b0;
    return {first, second};
  endfunction

  function automatic bit msi_mismatching(int s, int ts);
    return ts == 3 || ts == 4 || ts == 5 + s;
  endfunction

  function automatic int fewest_receptions(int received [20]);
    int fewest = received[MSI_FIRST_SLOT];
    for (int ts = MSI_FIRST_SLOT; ts <= MSI_LAST_SLOT; ts++)
      if (received[ts] < fewest)
        fewest = received[ts];
    return fewest;
  endfunction

  task automatic check_msi_state(int received [20], string what);
    logic [31:0] mismatch [SLICES];
    logic [31:0] causes = '0;
    for (int s = 0; s < SLICES; s++) begin
      mismatch[s] = '0;
      for (int ts = MSI_FIRST_SLOT; ts <= MSI_LAST_SLOT; ts++)
        if (received[ts] >= 3 && msi_mismatching(s, ts))
          mismatch[s][ts] = 1'b1;
      if (mismatch[s] != 0)
        causes[8 + s] = 1'b1;
      expect_reg(reg_msi_mismatch(s), 32'hFFFF_FFFF, mismatch[s], what);
      expect_reg(reg_slice_status(s), 32'h0000_0008, {28'h0, mismatch[s] != 0, 3'b000}, what);
    end
    expect_reg(REG_IRQ_STATUS, 32'h0000_0F00, causes, what);
  endtask

  task automatic test_msi();
    int received [20];
    int switch_frame;
    int mfas;
    int frame;
    int ts;
    logic [31:0] value;
    watchdog(90000);
    map_clear();
    map_done();
    for (int s = 0; s < SLICES; s++) begin
      source_mfas_cycle(s, 6, 23);
      for (int t = 0; t < 20; t++)
        source_msi(s, t, msi_sent_value(s, t) ^ 16'h0101);
    end
    for (int t = 0; t < 20; t++)
      received[t] = 0;
    release_resets();
    start_sources(15, 6);
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; w < 5; w++)
        apb.write(reg_expected_msi(s, w), {1'b1, 7'(16 * s + 4 * w + 3), 1'b1, 7'(16 * s + 4 * w + 2),
                                           1'b1, 7'(16 * s + 4 * w + 1), 1'b1, 7'(16 * s + 4 * w)});

    // NOTHING ACCEPTED AFTER RESET
    for (int t = 0; t < 20; t++)
      expect_accepted(0, t, 1'b0, 16'h0, "after reset");
    for (int s = 1; s < SLICES; s++)
      foreach (received[t])
        if (t < 4 || t == 10 || t == 11)
          expect_accepted(s, t, 1'b0, 16'h0, "after reset");
    for (int s = 0; s < SLICES; s++)
      expect_accepted(s, 25, 1'b0, 16'h0, "select 25");

    // THREE RECEPTIONS IN MULTIFRAME
    // The values are switched from their decoys at a frame start once every slice is in multiframe, and a
    // slot counts its receptions from the first frame that carries both bytes.
    for (int s = 0; s < SLICES; s++)
      wait_status(s, 32'h0000_0007, 32'h0000_0005, 8, "in multiframe before the MSI");
    frame = source0.frames;
    while (source0.frames == frame)
      @(posedge clk_apb);
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < 20; t++)
        source_msi(s, t, msi_sent_value(s, t));
    // MFAS of frame f is 6 + f mod 18, as the sources started at MFAS 6.
    switch_frame = source0.frames;
    frame = switch_frame;
    while (fewest_receptions(received) < 3) begin
      while (source0.frames <= frame)
        @(posedge clk_apb);
      mfas = 6 + frame % 18;
      frame++;
      if (mfas % 2 == 0 || frame - 2 < switch_frame)
        continue;
      ts = (mfas - 2) / 2;
      received[ts]++;
      #100;
      for (int s = 0; s < SLICES; s++)
        expect_accepted(s, ts, received[ts] >= 3, msi_sent_value(s, ts),
                        $sformatf("after reception %0d", received[ts]));
      if (received[ts] >= 2)
        check_msi_state(received, $sformatf("slot %0d after reception %0d", ts, received[ts]));
    end
    for (int s = 0; s < SLICES; s++)
      for (int t = MSI_FIRST_SLOT; t <= MSI_LAST_SLOT; t += 4)
        expect_accepted(s, t, 1'b1, msi_sent_value(s, t), "after the last reception");
    for (int s = 0; s < SLICES; s++)
      expect_reg(reg_slice_status(s), 32'h0000_FF00, 32'h0, "payload type without MFAS 0");

    // SLICE RESETS
    // Slices 0 and 2 lose their accepted values and raise no MSI cause. The others keep theirs.
    apb.write(REG_IRQ_STATUS, 32'h00FF_FFFF);
    rst_sl_n[0] = 1'b0;
    rst_sl_n[2] = 1'b0;
    #200;
    expect_reg(reg_accepted_msi(0), 32'hFFFF_FFFF, 32'h1F00_0000, "ACCEPTED_MSI during the slice reset");
    expect_reg(reg_slice_status(0), 32'hFFFF_FFFF, 32'h0000_0002, "SLICE_STATUS during the slice reset");
    expect_reg(reg_msi_mismatch(2), 32'hFFFF_FFFF, 32'h0, "MSI_MISMATCH during the slice reset");
    rst_sl_n[0] = 1'b1;
    rst_sl_n[2] = 1'b1;
    #300;
    for (int s = 0; s < SLICES; s += 2) begin
      for (int t = MSI_FIRST_SLOT; t <= MSI_LAST_SLOT; t++)
        expect_accepted(s, t, 1'b0, 16'h0, "after the slice reset");
      expect_reg(reg_msi_mismatch(s), 32'hFFFF_FFFF, 32'h0, "MSI_MISMATCH after the slice reset");
      expect_reg(reg_slice_status(s), 32'h0000_FF08, 32'h0, "payload type and mismatch after the slice reset");
    end
    for (int s = 1; s < SLICES; s += 2) begin
      expect_accepted(s, 3, 1'b1, msi_sent_value(s, 3), "slice not reset");
      expect_reg(reg_msi_mismatch(s), 32'hFFFF_FFFF, 32'h18 | (32'h1 << (5 + s)), "slice not reset");
    end
    expect_reg(REG_IRQ_STATUS, 32'h0000_0F00, 32'h0, "no MSI cause from the slice resets");
  endtask

  // SCHEDULER CORNERS
  // Every Cm is 952 and every slice runs at one word per slice clock, so a round lasts 27.5 core cycles.
  function automatic int plusarg_int(string name, int default_value);
    int value;
    if (!$value$plusargs({name, "=%d"}, value))
      value = default_value;
    return value;
  endfunction

  function automatic void set_ready(int p, int mode);
    case (p)
      0: port0.ready_mode = mode;
      1: port1.ready_mode = mode;
      2: port2.ready_mode = mode;
      default: port3.ready_mode = mode;
    endcase
  endfunction

  function automatic void map_list(int client, int slots [$]);
    foreach (slots[i])
      map_client[slots[i]] = client;
    client_enable[client] = 1;
  endfunction

  // consecutive core edges with fpN_ready low, as the design samples it
  int ready_low_run [PORTS];
  int ready_last_stall [PORTS];
  int ready_low_edges [PORTS];

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (fp_ready[p] === 1'b0) begin
        ready_low_run[p]++;
        ready_low_edges[p]++;
      end else begin
        if (ready_low_run[p] > 0)
          ready_last_stall[p] = ready_low_run[p];
        ready_low_run[p] = 0;
      end

  // The monitor drives ready at the edge after its mode changes, so modes change at falling edges.
  task automatic stall_port(int p, int cycles);
    @(negedge clk_core);
    set_ready(p, 3);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    set_ready(p, 0);
    wait_core(3);
    if (ready_last_stall[p] != cycles)
      fail($sformatf("port %0d: ready was low for %0d core edges, not %0d", p, ready_last_stall[p], cycles));
  endtask

  // the rising edge of clk_sl[0] at which source 0 puts out the first payload word of a round, ts 0
  task automatic wait_round_start();
    do
      @(negedge clk_sl[0]);
    while (source0.column == 0 || (952 * source0.omfi + 238 * source0.row + source0.column - 1) % 20 != 0);
    @(posedge clk_sl[0]);
  endtask

  // IRQ_ENABLE holds the overrun causes of the ports that must not overrun, so apb_irq rises on their first one.
  logic [3:0] irq_ports = 4'hF;
  bit overrun_watch = 0;
  bit overrun_seen = 0;

  always @(posedge clk_apb)
    if (overrun_watch && !overrun_seen && apb_irq === 1'b1) begin
      overrun_seen = 1;
      fail("apb_irq rose: an overrun cause of IRQ_STATUS is set");
    end

  task automatic watch_overruns(logic [3:0] may_overrun);
    irq_ports = ~may_overrun;
    apb.write(REG_IRQ_ENABLE, {28'h0, irq_ports});
    overrun_watch = 1;
  endtask

  // exactly one overrun on the ports set in overran, none on the others, and the causes to match
  task automatic check_overruns(string when, logic [3:0] overran);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      apb.read(reg_overrun_count(p), value);
      if (value[15:0] != 16'(overran[p]))
        fail($sformatf("%s: OVERRUN_COUNT[%0d] = %0d, expected %0d", when, p, value[15:0], overran[p]));
    end
    apb.read(REG_IRQ_STATUS, value);
    if (value[3:0] != overran)
      fail($sformatf("%s: IRQ_STATUS = %08h, overrun causes %b, expected %b", when, value, value[3:0], overran));
  endtask

  // every client is delivering, was released once and sent a word in the last 300 ns
  task automatic check_clients(string when);
    for (int c = 0; c < CLIENTS; c++)
      if (client_enable[c] && (!sb_delivering(c) || sb_releases[c] != 1 || $realtime - sb_last_ns[c] > 300.0))
        fail($sformatf("%s: client %0d is not delivering (last multiframe %0d, releases %0d, last word %0.0f ns ago)",
                       when, c, sb_multiframe[c], sb_releases[c], $realtime - sb_last_ns[c]));
  endtask

  // A slice reports JC from the fifth frame after its start, so a client whose last slot has a ts of at least
  // first_omfi + 4 is released at the first multiframe boundary, 20 - first_omfi frames in, and any other one
  // a multiframe later.
  task automatic bring_up_corner(int first_omfi, int release_frames, logic [3:0] may_overrun);
    map_done();
    bring_up(first_omfi);
    watch_overruns(may_overrun);
    wait_release(release_frames);
  endtask

  // MANY ONE-SLOT CLIENTS
  // Port +port carries 25 clients of one slot each, drawn from ts 13 to 19 of every slice, so its engine
  // performs 25 operations in every round. A stall of 107 cycles (+stall) leaves it about 97 words behind,
  // which it makes up in about 1,050 cycles at one operation a cycle, so four stalls (+stalls) 1,250 cycles
  // apart (+gap) must pass with no overrun. An engine that spent a cycle more than its operations on each round
  // would need about 1,800 cycles and fall further behind at every stall.
  task automatic test_single25();
    int port = plusarg_int("port", 1);
    int stalls = plusarg_int("stalls", 4);
    int stall = plusarg_int("stall", 107);
    int gap = plusarg_int("gap", 1250);
    int free_slots [$];
    watchdog(60000);
    map_clear();
    for (int n = 0; n < SLOTS; n++)
      if (n % 20 >= 13)
        free_slots.push_back(n);
    for (int i = free_slots.size() - 1; i > 0; i--) begin
      int j = draw(i + 1);
      int slot = free_slots[i];
      free_slots[i] = free_slots[j];
      free_slots[j] = slot;
    end
    for (int k = 0; k < 25; k++)
      map_list(32 * port + k, '{free_slots[k]});
    bring_up_corner(9, 13, 4'h0);
    wait_core(300 + draw(300));
    check_clients("before the stalls");
    for (int i = 0; i < stalls; i++) begin
      stall_port(port, stall);
      wait_core(gap);
      check_clients($sformatf("after stall %0d", i + 1));
    end
    check_overruns("after the stalls", 4'h0);
  endtask

  // QUEUE FILLED BEHIND A SHARED BANK
  // Port 0 reads 14 slots of slice 0 and port 1 the other 6 ahead of 15 slots of slice 2, one client each. At
  // the first round 0 both engines start together, engine 0 holds the bank of slice 0 for 14 cycles and engine
  // 1, whose single client gives it no second candidate, queues requests until its 12 credits are taken. The
  // twelfth entry is a read of slice 2.
  task automatic test_fill();
    watchdog(30000);
    map_clear();
    map_list(0, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 36});
    map_list(32, '{14, 15, 16, 17, 18, 19, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 56});
    bring_up_corner(12, 10, 4'h0);
    wait_frames(2);
    check_overruns("2 frames after the release", 4'h0);
    check_clients("2 frames after the release");
  endtask

  // OVERRUN OF A PORT OF 26 SLOTS
  // Port 2 carries one client of 26 slots, 0 to 24 and 40, which needs 0.944 words a core cycle at one word per
  // slice clock. A stall of +stall cycles takes its engine near the overrun lead, and then fp2_ready is low at
  // one edge in every +period, a duty of 0.9375, so the engine drifts back by about 0.2 cycles a round until
  // it overruns. Its last read of each round is slot 40 (slice 2, ts 0), the first word that the writer puts
  // out after it completes a round, so this read creeps up on the write of the same address in the other bank
  // of slice 2. The overrun must be declared before any word is replaced and counted once, and at most the 12
  // words that the port holds credits for may leave after it. The sources start at OMFI 16, so the JC of ts 0
  // comes in the second multiframe and the client is released at the third.
  bit ready_pattern_on = 0;

  // fpN_ready low at one core edge in every period
  task automatic ready_pattern(int p, int period);
    while (ready_pattern_on) begin
      @(negedge clk_core);
      set_ready(p, 3);
      @(negedge clk_core);
      set_ready(p, 0);
      wait_core(period - 1);
    end
  endtask

  task automatic test_overrun26();
    int period = plusarg_int("period", 16);
    int client = 67;
    int slots [$];
    int low_before;
    longint cycles_before;
    int words_after;
    int polls = 0;
    logic [31:0] value;
    watchdog(60000);
    map_clear();
    for (int n = 0; n < 25; n++)
      slots.push_back(n);
    slots.push_back(40);
    map_list(client, slots);
    bring_up_corner(16, 26, 4'b0100);
    sb_allow_restart[client] = 1;
    wait_core(200);
    stall_port(2, plusarg_int("stall", 120));
    cycles_before = core_cycles;
    low_before = ready_low_edges[2];
    ready_pattern_on = 1;
    fork
      ready_pattern(2, period);
    join_none
    do begin
      #500;
      apb.read(reg_overrun_count(2), value);
      polls++;
    end while (value[15:0] == 0 && polls < 40);
    words_after = port_words[2];
    if ((core_cycles - cycles_before) / period - (ready_low_edges[2] - low_before) > 1)
      fail("port 2: ready low at fewer edges than the pattern gives");
    if (value[15:0] == 0)
      fail($sformatf("port 2: no overrun within %0d ns of the stall", 500 * polls));
    else
      note($sformatf("port 2 overran within %0d ns of the stall, ready low at %0d of %0d edges since", 500 * polls,
                     ready_low_edges[2] - low_before, core_cycles - cycles_before));
    #1000;
    ready_pattern_on = 0;
    if (value[15:0] != 0 && port_words[2] - words_after > 12)
      fail($sformatf("port 2: %0d words left after the overrun, at most 12 expected", port_words[2] - words_after));
    check_overruns("after the overrun", 4'b0100);
  endtask

  // TWO URGENT ENGINES
  // Ports 1 and 2 carry one client of 20 slots each on slices 0 and 1, 10 slots of each slice a port, so their
  // reads of a round meet on the same banks. Port +older is held low for +stall core cycles and the other
  // port for the last +shorter of them, so both engines fall behind by the urgent lead or more, the port held
  // longer by more. Ranked by round, the engine further behind takes the shared banks first, and neither port
  // may overrun.
  task automatic test_urgent();
    int older = plusarg_int("older", 1);
    int long_stall = plusarg_int("stall", 128);
    int short_stall = plusarg_int("shorter", 113);
    watchdog(40000);
    map_clear();
    map_list(33, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 20, 21, 22, 23, 24, 25, 26, 27, 28, 36});
    map_list(66, '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 29, 30, 31, 32, 33, 34, 35, 37, 38, 39});
    bring_up_corner(12, 10, 4'h0);
    wait_core(300 + draw(300));
    check_clients("before the stalls");
    wait_round_start();
    wait_core(plusarg_int("phase", draw(28)));
    fork
      stall_port(older, long_stall);
      begin
        wait_core(long_stall - short_stall);
        stall_port(3 - older, short_stall);
      end
    join
    wait_frames(2);
    check_overruns("after the stalls", 4'h0);
    check_clients("after the stalls");
  endtask

  // MAIN
  string test_name = "workload";
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ 32'(seed * 2654435761);
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    // every reset is asserted at time 0, after a rising edge so that its fall is seen from any start state
    set_resets(1'b1);
    #0 set_resets(1'b0);
    #1;
    case (test_name)
      "workload": test_workload();
      "alarms": test_alarms();
      "msi": test_msi();
      "singles": test_singles();
      "overflow": test_overflow();
      "ready": test_ready();
      "single25": test_single25();
      "fill": test_fill();
      "overrun26": test_overrun26();
      "urgent": test_urgent();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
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
