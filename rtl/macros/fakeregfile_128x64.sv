// Behavioural model of the kit's 128 x 64 two-port register file, with its pin names.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        collision;

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // The design forwards a read and a write of the same entry in the same
  // cycle and never relies on the macro for it. The model returns the
  // inverted write data then, so that a testbench sees any such access.
  assign collision = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= ~wdata_in;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
