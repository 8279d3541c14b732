// Fill and eviction buffer: two 64x64 register files side by side, 128 bits an entry
module l1d_line_buffer (
  input  logic         write_clk,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  // low half
  fakeregfile_64x64 u_macro_low (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data[63:0]),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data[63:0])
  );

  // high half
  fakeregfile_64x64 u_macro_high (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data[127:64]),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data[127:64])
  );

endmodule
