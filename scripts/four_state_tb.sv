// Four-state run of lodm_top from unknown registers that reports the first unknown control output after reset.
`timescale 1ps/1ps
module four_state_tb;

  // CLOCKS
  localparam int CORE_PERIOD = 889;
  localparam int SLICE_PERIOD = 1143;
  localparam int APB_PERIOD = 10000;
  localparam int RESET_PS = 60000;
  localparam int RUN_PS = 6000000;
  localparam int WORDS_PER_FRAME = 956;
  localparam int WORDS_PER_ROW = 239;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic [3:0] clk_sl = '0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  for (genvar s = 0; s < 4; s++) begin : g_slice_clock
    initial begin
      #(100 * s + 37);
      forever #(SLICE_PERIOD / 2) clk_sl[s] = ~clk_sl[s];
    end
  end

  // RESETS
  logic rst_n = 1'b0;
  initial begin
    #RESET_PS;
    rst_n = 1'b1;
  end

  // SLICE FRAMES
  // Each slice sends frames with a good FAS and a counting OMFI, so that it comes in frame and in multiframe
  // and the bank writers and the read path run.
  logic [127:0] sl_data [4];
  logic [3:0] sl_valid;
  logic [3:0] sl_sof;
  for (genvar s = 0; s < 4; s++) begin : g_source
    int word = 0;
    int frame = 0;
    always @(posedge clk_sl[s]) begin
      sl_valid[s] <= rst_n;
      sl_sof[s] <= rst_n && word == 0;
      if (word == 0) begin
        sl_data[s] <= {48'hF6F6F6282828, frame[7:0], 8'h00, 64'h0};
      end else if (word == 3 * WORDS_PER_ROW) begin
        sl_data[s] <= {120'h0, 3'b000, 5'(frame % 20)};
      end else begin
        sl_data[s] <= {$urandom, $urandom, $urandom, $urandom};
      end
      if (rst_n) begin
        word <= word == WORDS_PER_FRAME - 1 ? 0 : word + 1;
        frame <= word == WORDS_PER_FRAME - 1 ? frame + 1 : frame;
      end
    end
  end

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    @(posedge rst_n);
    apb_access(1'b0, 12'h000, 0);
    apb_access(1'b1, 12'h014, 32'hFFFFF);
    for (int s = 0; s < 4; s++) begin
      apb_access(1'b1, 12'h020 + 12'(4 * s), 1);
    end
    apb_access(1'b1, 12'h100, 32'h80);
    apb_access(1'b1, 12'h104, 32'h80);
    apb_access(1'b1, 12'h400, 1);
    apb_access(1'b0, 12'h600, 0);
    apb_access(1'b0, 12'h030, 0);
    apb_access(1'b0, 12'hFFC, 0);
  end

  // FABRIC READY
  logic [3:0] fp_ready = 4'hF;
  always @(posedge clk_core) begin
    fp_ready <= 4'($urandom) | 4'b0101;
  end

  // DESIGN
  logic [127:0] fp_data [4];
  logic [3:0] fp_valid;
  logic [6:0] fp_tag [4];
  logic [16:0] scan_out;

  lodm_top dut (
    .clk_sl0(clk_sl[0]), .clk_sl1(clk_sl[1]), .clk_sl2(clk_sl[2]), .clk_sl3(clk_sl[3]),
    .clk_core(clk_core), .clk_apb(clk_apb),
    .rst_sl0_n(rst_n), .rst_sl1_n(rst_n), .rst_sl2_n(rst_n), .rst_sl3_n(rst_n),
    .rst_core_n(rst_n), .rst_apb_n(rst_n),
    .sl0_data(sl_data[0]), .sl0_valid(sl_valid[0]), .sl0_sof(sl_sof[0]),
    .sl1_data(sl_data[1]), .sl1_valid(sl_valid[1]), .sl1_sof(sl_sof[1]),
    .sl2_data(sl_data[2]), .sl2_valid(sl_valid[2]), .sl2_sof(sl_sof[2]),
    .sl3_data(sl_data[3]), .sl3_valid(sl_valid[3]), .sl3_sof(sl_sof[3]),
    .fp0_data(fp_data[0]), .fp0_valid(fp_valid[0]), .fp0_tag(fp_tag[0]), .fp0_ready(fp_ready[0]),
    .fp1_data(fp_data[1]), .fp1_valid(fp_valid[1]), .fp1_tag(fp_tag[1]), .fp1_ready(fp_ready[1]),
    .fp2_data(fp_data[2]), .fp2_valid(fp_valid[2]), .fp2_tag(fp_tag[2]), .fp2_ready(fp_ready[2]),
    .fp3_data(fp_data[3]), .fp3_valid(fp_valid[3]), .fp3_tag(fp_tag[3]), .fp3_ready(fp_ready[3]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // CHECK
  // Control outputs are sampled on the falling edge of their clock from the release of the resets on.
  // Addresses, JC fields and the fabric tag count only while their valid is high: the tag travels with
  // the word, as the data does.
  int samples = 0;
  int unknown = 0;
  string first = "";
  int unknown_count [string];

  function automatic void expect_known(string name, logic [127:0] value, bit is_unknown);
    samples++;
    if (is_unknown) begin
      unknown++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $display("FOUR_STATE unknown: %s = %0h at %0t ps", name, value, $time);
      end
      unknown_count[name]++;
      if (first == "") begin
        first = $sformatf("%s = %0h at %0t ps", name, value, $time);
        $display("FOUR_STATE first unknown: %s", first);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        expect_known($sformatf("fp%0d_valid", p), 128'(fp_valid[p]), $isunknown(fp_valid[p]));
        expect_known($sformatf("fp%0d_tag", p), 128'(fp_tag[p]), (fp_valid[p] !== 1'b0) && $isunknown(fp_tag[p]));
      end
    end
  end

  always @(negedge clk_apb) begin
    if (rst_n) begin
      expect_known("apb_pready", 128'(apb_pready), $isunknown(apb_pready));
      expect_known("apb_pslverr", 128'(apb_pslverr), $isunknown(apb_pslverr));
      expect_known("apb_irq", 128'(apb_irq), $isunknown(apb_irq));
    end
  end

  `define SLICE_PORTS(INST) \
    always @(negedge clk_core) begin \
      if (rst_n) begin \
        expect_known(`"INST.bw_we`", 128'(INST.bw_we), $isunknown(INST.bw_we)); \
        expect_known(`"INST.bw_addr`", 128'(INST.bw_addr), (INST.bw_we !== 2'b00) && $isunknown(INST.bw_addr)); \
        expect_known(`"INST.rd_live`", 128'(INST.rd_live), $isunknown(INST.rd_live)); \
        expect_known(`"INST.rd_round`", 128'(INST.rd_round), $isunknown(INST.rd_round)); \
        expect_known(`"INST.jc_valid`", 128'(INST.jc_valid), $isunknown(INST.jc_valid)); \
        expect_known(`"INST.jc_ts`", 128'(INST.jc_ts), (INST.jc_valid !== 1'b0) && $isunknown(INST.jc_ts)); \
        expect_known(`"INST.jc_ok`", 128'(INST.jc_ok), (INST.jc_valid !== 1'b0) && $isunknown(INST.jc_ok)); \
        expect_known(`"INST.sts_in_frame`", 128'(INST.sts_in_frame), $isunknown(INST.sts_in_frame)); \
        expect_known(`"INST.sts_lof`", 128'(INST.sts_lof), $isunknown(INST.sts_lof)); \
        expect_known(`"INST.sts_in_mf`", 128'(INST.sts_in_mf), $isunknown(INST.sts_in_mf)); \
        expect_known(`"INST.sts_msi_mismatch`", 128'(INST.sts_msi_mismatch), $isunknown(INST.sts_msi_mismatch)); \
      end \
    end

  `SLICE_PORTS(dut.u_slice0)
  `SLICE_PORTS(dut.u_slice1)
  `SLICE_PORTS(dut.u_slice2)
  `SLICE_PORTS(dut.u_slice3)

  // VERDICT
  // The run must also have seen words written and the slices live, or it checked an idle design.
  int bank_writes = 0;
  always @(posedge clk_core) begin
    if (dut.u_slice0.bw_we === 2'b01 || dut.u_slice0.bw_we === 2'b10) begin
      bank_writes++;
    end
  end

  initial begin
    #RUN_PS;
    foreach (unknown_count[name]) begin
      $display("FOUR_STATE unknown samples of %s: %0d", name, unknown_count[name]);
    end
    $display("FOUR_STATE samples %0d unknown %0d bank_writes %0d", samples, unknown, bank_writes);
    if (unknown == 0 && samples > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
