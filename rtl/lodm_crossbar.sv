// Read crossbar from the eight banks to the four fabric ports.
module lodm_crossbar (
  input  logic                  clk_core,
  input  logic                  rst_core_n_sync,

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

  always_ff @(posedge clk_core) begin
    port_data <= selected;
    port_tag <= select_tag;
  end

endmodule
