// One BLAKE3 G function cut into three pipeline stages.
module mie_g_pipeline (
  input  logic        clk_second,   // gated clock of the stage 2 registers
  input  logic        clk_third,    // gated clock of the stage 3 registers
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] d,
  input  logic [31:0] message_x,    // used in stage 1
  input  logic [31:0] message_y,    // used in stage 2
  output logic [31:0] a_out,        // stage 3 results, not registered
  output logic [31:0] b_out,
  output logic [31:0] c_out,
  output logic [31:0] d_out
);

  localparam int TREE_LEVELS = 6;   // Han-Carlson levels of a 32-bit add
  localparam int SPLIT_LEVEL = 4;   // levels of the second a sum done in stage 2

  // STAGE 1
  logic [31:0] early_sum;
  logic [31:0] early_carry;
  logic [31:0] a_mid;
  logic [31:0] d_mix;
  logic [31:0] d_mid;

  mie_add_carry_save u_early_reduce (
    .x     (a),
    .y     (b),
    .z     (message_x),
    .sum   (early_sum),
    .carry (early_carry)
  );

  mie_add_prefix u_a_mid_add (
    .x   (early_sum),
    .y   (early_carry),
    .sum (a_mid)
  );

  assign d_mix = d ^ a_mid;
  assign d_mid = {d_mix[15:0], d_mix[31:16]};

  // STAGE 2
  logic [31:0] second_a_mid;
  logic [31:0] second_b;
  logic [31:0] second_c;
  logic [31:0] second_d_mid;
  logic [31:0] c_mid;
  logic [31:0] b_mix;
  logic [31:0] b_mid;
  logic [31:0] late_sum;
  logic [31:0] late_carry;
  logic [31:0] late_half;
  logic [31:0] late_generate;
  logic [31:0] late_group_generate;
  logic [31:0] late_group_propagate;

  always_ff @(posedge clk_second) begin
    second_a_mid <= a_mid;
    second_b <= b;
    second_c <= c;
    second_d_mid <= d_mid;
  end

  mie_add_prefix u_c_mid_add (
    .x   (second_c),
    .y   (second_d_mid),
    .sum (c_mid)
  );

  assign b_mix = second_b ^ c_mid;
  assign b_mid = {b_mix[11:0], b_mix[31:12]};

  mie_add_carry_save u_late_reduce (
    .x     (second_a_mid),
    .y     (b_mid),
    .z     (message_y),
    .sum   (late_sum),
    .carry (late_carry)
  );

  assign late_half = late_sum ^ late_carry;
  assign late_generate = late_sum & late_carry;

  mie_add_prefix_tree #(
    .WIDTH       (32),
    .FIRST_LEVEL (0),
    .LAST_LEVEL  (SPLIT_LEVEL)
  ) u_late_tree_low (
    .generate_in   (late_generate),
    .propagate_in  (late_half),
    .generate_out  (late_group_generate),
    .propagate_out (late_group_propagate)
  );

  // STAGE 3
  logic [31:0] third_half;
  logic [31:0] third_generate;
  logic [31:0] third_propagate;
  logic [31:0] third_b_mid;
  logic [31:0] third_c_mid;
  logic [31:0] third_d_mid;
  logic [31:0] late_bit_carry;
  logic [31:0] d_out_mix;
  logic [31:0] b_out_mix;

  // The second a sum crosses this register as prefix group signals.
  always_ff @(posedge clk_third) begin
    third_half <= late_half;
    third_generate <= late_group_generate;
    third_propagate <= late_group_propagate;
    third_b_mid <= b_mid;
    third_c_mid <= c_mid;
    third_d_mid <= second_d_mid;
  end

  mie_add_prefix_tree #(
    .WIDTH       (32),
    .FIRST_LEVEL (SPLIT_LEVEL),
    .LAST_LEVEL  (TREE_LEVELS)
  ) u_late_tree_high (
    .generate_in   (third_generate),
    .propagate_in  (third_propagate),
    .generate_out  (late_bit_carry),
    .propagate_out ()
  );

  assign a_out = third_half ^ {late_bit_carry[30:0], 1'b0};

  assign d_out_mix = third_d_mid ^ a_out;
  assign d_out = {d_out_mix[7:0], d_out_mix[31:8]};

  mie_add_prefix u_c_out_add (
    .x   (third_c_mid),
    .y   (d_out),
    .sum (c_out)
  );

  assign b_out_mix = third_b_mid ^ c_out;
  assign b_out = {b_out_mix[6:0], b_out_mix[31:7]};

endmodule
