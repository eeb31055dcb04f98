// Reset pins synchronized in their own domains, and the registered core reset for the partitions.
module mie_top_reset (
  input  logic       clk_core,
  input  logic       clk_mc,
  input  logic       rst_core_n,
  input  logic       rst_mc_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       mc_reset_n,
  output logic [3:0] slice_reset_n,        // one register per slice, toward the slice pins
  output logic       node_reset_n
);

  mie_reset_sync u_core_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  mie_reset_sync u_mc_sync (
    .clk        (clk_mc),
    .rst_pin_n  (rst_mc_n),
    .test_mode  (test_mode),
    .rst_sync_n (mc_reset_n)
  );

  always_ff @(posedge clk_core) begin
    slice_reset_n <= {4{core_reset_n}};
    node_reset_n <= core_reset_n;
  end

endmodule
