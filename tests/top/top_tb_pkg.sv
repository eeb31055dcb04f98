// Line patterns and check MACs shared by the top bench and its partition stand-ins.
package top_tb_pkg;

  localparam logic [29:0] TREE_BASE_ADDR = 30'h0300_0000;
  localparam logic [6:0]  RANGE_TREE_BASE = 7'h35;

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a ^ (b * 32'h9E37_79B1);
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // Line contents carry the address, so a line delivered for the wrong request is caught.
  function automatic logic [511:0] line_pattern(input logic [31:0] version, input logic [29:0] addr);
    logic [511:0] line;
    for (int word = 0; word < 16; word++)
      line[32*word +: 32] = mix(version ^ (32'(word) << 24), {2'b0, addr});
    return line;
  endfunction

  function automatic logic [27:0] line_mac(input logic [511:0] line, input logic [29:0] addr);
    logic [31:0] acc;
    acc = {2'b0, addr};
    for (int word = 0; word < 16; word++)
      acc = mix(acc, line[32*word +: 32]);
    return acc[27:0];
  endfunction

  function automatic logic [511:0] config_pattern(input logic [3:0] register_number);
    return line_pattern(32'hC0F1_0000 | 32'(register_number), 30'h0);
  endfunction

  function automatic logic [511:0] range_pattern();
    logic [511:0] line;
    line = '0;
    line[1:0] = 2'd1;
    line[60:32] = 29'h0001_0000;
    line[102:96] = RANGE_TREE_BASE;
    return line;
  endfunction

  function automatic logic [63:0] answer_counter(input logic [1:0] slice, input logic [7:0] tag);
    return {16'hA5A5, 14'b0, slice, 24'b0, tag};
  endfunction

endpackage
