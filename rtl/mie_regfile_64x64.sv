// Two-clock 64x64 register file wrapper, full-word writes.
module mie_regfile_64x64 (
  input  logic        write_clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
