// Counter adder of the node cache, a 64-bit value plus a small operand over two cycles.
module mie_node_adder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [63:0] x,
  input  logic [7:0]  y,
  output logic [63:0] sum,
  output logic        ready      // sum holds the result of the last start
);

  logic        clk_operand;
  logic        clk_sum;
  logic        adding;
  logic [63:0] x_q;
  logic [7:0]  y_q;
  logic [63:0] total;

  // OPERAND STAGE
  mie_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    x_q <= x;
    y_q <= y;
  end

  // SUM STAGE
  mie_add_prefix #(
    .WIDTH (64)
  ) u_add (
    .x   (x_q),
    .y   ({56'd0, y_q}),
    .sum (total)
  );

  mie_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (adding),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum <= total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adding <= 1'b0;
      ready <= 1'b0;
    end else begin
      adding <= start;
      if (start)
        ready <= 1'b0;
      else if (adding)
        ready <= 1'b1;
    end
  end

endmodule
