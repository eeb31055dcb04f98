// Reset pin synchronizer, active low in and out.
module mie_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,     // tester drives reset directly in scan
  output logic rst_sync_n
);

  logic synced_n;

  mie_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (synced_n)
  );

  assign rst_sync_n = test_mode ? rst_pin_n : synced_n;

endmodule
