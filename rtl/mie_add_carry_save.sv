// Row of full adders that reduces three words to a sum word and a carry word.
module mie_add_carry_save #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry   // shifted to its weight, modulo two to the width
);

  logic [WIDTH-1:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
