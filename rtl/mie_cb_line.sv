// Line register of one commit buffer entry, clock-gated per half.
module mie_cb_line (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   write_half,
  input  logic [255:0] write_data,
  output logic [511:0] line
);

  logic [1:0] clk_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_half[half]),
      .test_enable (scan_en),
      .gated_clk   (clk_half[half])
    );

    always_ff @(posedge clk_half[half]) begin
      line[256*half +: 256] <= write_data;
    end
  end

endmodule
