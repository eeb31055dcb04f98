// On-die root counters of the sixteen L3 lines.
module mie_node_roots (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_low,    // roots 0 to 7
  input  logic         load_high,   // roots 8 to 15
  input  logic [511:0] value,
  input  logic [3:0]   select,
  output logic [63:0]  root
);

  logic         clk_low;
  logic         clk_high;
  logic [511:0] low_roots;
  logic [511:0] high_roots;
  logic [511:0] load_value;

  // Reset loads zeros through the same gated clocks, so the roots need no reset mux.
  assign load_value = rst_n ? value : '0;

  mie_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_low)
  );

  mie_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_high || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_high)
  );

  always_ff @(posedge clk_low) begin
    low_roots <= load_value;
  end

  always_ff @(posedge clk_high) begin
    high_roots <= load_value;
  end

  // SELECTION
  always_comb begin
    if (select[3])
      root = high_roots[64*select[2:0] +: 64];
    else
      root = low_roots[64*select[2:0] +: 64];
  end

endmodule
