// Crossing FIFO store, five two-clock register files side by side.
module mie_async_fifo_mem (
  input  logic         write_clk,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [319:0] write_data,
  input  logic         read_clk,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [319:0] read_data
);

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    mie_regfile_64x64 u_regfile (
      .write_clk  (write_clk),
      .write      (write),
      .write_addr (write_address),
      .write_data (write_data[64*bank +: 64]),
      .read_clk   (read_clk),
      .read       (read),
      .read_addr  (read_address),
      .read_data  (read_data[64*bank +: 64])
    );
  end

endmodule
