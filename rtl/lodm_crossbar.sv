// Read crossbar from the eight banks to the four fabric ports.
module lodm_crossbar (
  input  logic                  clk_core,
  input  logic                  rst_core_n_sync,
`ifdef LODM_LOW_POWER
  input  logic                  scan_en,
`endif

  // bank read data
  input  logic [7:0][127:0]     bank_data,

  // selects from the scheduler
  input  logic [3:0]            select_valid,
  input  logic [3:0][7:0]       select,
  input  logic [3:0][6:0]       select_tag,

  // edge 3 registers
  output logic [3:0]            port_valid,
  output logic [3:0][127:0]     port_data,
  output logic [3:0][6:0]       port_tag
);

  // ONE-HOT SELECT
  logic [3:0][127:0] selected;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      selected[p] = '0;
      for (int b = 0; b < 8; b++) begin
        selected[p] = selected[p] | ({128{select[p][b]}} & bank_data[b]);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      port_valid <= '0;
    end else begin
      port_valid <= select_valid;
    end
  end

`ifdef LODM_LOW_POWER
  // A port's word and tag are clocked only when its select is valid.
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         port_clock;
    logic [127:0] data;
    logic [6:0]   tag;

    lodm_clock_gate u_port_gate (
      .clk         (clk_core),
      .enable      (!rst_core_n_sync | select_valid[p]),
      .test_enable (scan_en),
      .gated_clock (port_clock)
    );

    assert property (@(posedge port_clock) disable iff (!rst_core_n_sync) !rst_core_n_sync || select_valid[p])
      else $error("low-power gate crossbar_port: clock without enable");

    always_ff @(posedge port_clock) begin
      data <= selected[p];
      tag <= select_tag[p];
    end

    assign port_data[p] = data;
    assign port_tag[p] = tag;
  end
`else
  always_ff @(posedge clk_core) begin
    port_data <= selected;
    port_tag <= select_tag;
  end
`endif

endmodule
