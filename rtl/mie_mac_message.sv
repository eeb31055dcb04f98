// Message words of one compression slot, permuted in place after each round.
module mie_mac_message (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load_head,   // words 0 to 7
  input  logic              load_tail,   // words 8 to 15
  input  logic              permute,
  input  logic [255:0]      head,
  input  logic [255:0]      tail,
  output logic [15:0][31:0] words
);

  // source word of each word after a round, word 0 in the low bits
  localparam logic [63:0] SCHEDULE = {4'd8, 4'd15, 4'd14, 4'd9, 4'd5, 4'd12, 4'd11, 4'd1, 4'd13, 4'd4, 4'd0, 4'd7, 4'd10, 4'd3, 4'd6, 4'd2};

  logic              head_enable;
  logic              tail_enable;
  logic              clk_head;
  logic              clk_tail;
  logic [15:0][31:0] permuted;
  logic [7:0][31:0]  head_words;
  logic [7:0][31:0]  tail_words;

  // CLOCK GATES
  assign head_enable = load_head | permute;
  assign tail_enable = load_tail | permute;

  mie_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  mie_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tail)
  );

  // PERMUTATION
  for (genvar index = 0; index < 16; index++) begin : g_schedule
    assign permuted[index] = words[SCHEDULE[4*index +: 4]];
  end

  // WORDS
  always_ff @(posedge clk_head) begin
    if (load_head)
      head_words <= head;
    else
      head_words <= permuted[7:0];
  end

  always_ff @(posedge clk_tail) begin
    if (load_tail)
      tail_words <= tail;
    else
      tail_words <= permuted[15:8];
  end

  assign words = {tail_words, head_words};

endmodule
