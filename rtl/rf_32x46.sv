// Two-port 32 x 46 register file around the kit's macro.
module rf_32x46 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  // whole words only
  localparam logic [45:0] MASK_ALL = '1;

  fakeregfile_32x46 u_macro (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (MASK_ALL),
    .rdata_out (read_data)
  );

endmodule
