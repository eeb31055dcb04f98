// Carry-propagate adder on a Han-Carlson prefix tree, modulo two to the width.
module mie_add_prefix #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH) + 1;

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] carry;          // carry out of each bit

  assign half_sum = x ^ y;
  assign bit_generate = x & y;

  mie_add_prefix_tree #(
    .WIDTH       (WIDTH),
    .FIRST_LEVEL (0),
    .LAST_LEVEL  (LEVELS)
  ) u_tree (
    .generate_in   (bit_generate),
    .propagate_in  (half_sum),
    .generate_out  (carry),
    .propagate_out ()
  );

  assign sum = half_sum ^ {carry[WIDTH-2:0], 1'b0};

endmodule
