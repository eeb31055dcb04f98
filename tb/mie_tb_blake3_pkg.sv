package mie_tb_blake3_pkg;

  localparam logic [31:0] IV [8] = '{
    32'h6A09E667, 32'hBB67AE85, 32'h3C6EF372, 32'hA54FF53A,
    32'h510E527F, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19
  };

  localparam int SCHEDULE [16] = '{2, 6, 3, 10, 7, 0, 4, 13, 1, 11, 12, 5, 9, 14, 15, 8};

  localparam logic [31:0] CHUNK_START = 32'd1;
  localparam logic [31:0] CHUNK_END = 32'd2;
  localparam logic [31:0] ROOT = 32'd8;

  function automatic logic [31:0] rotate_right(input logic [31:0] word, input int count);
    return (word >> count) | (word << (32 - count));
  endfunction

  // Returns {d, c, b, a}
  function automatic logic [127:0] g_function(input logic [31:0] a_in, input logic [31:0] b_in,
                                              input logic [31:0] c_in, input logic [31:0] d_in,
                                              input logic [31:0] x, input logic [31:0] y);
    /* verilator no_inline_task */
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    a = a_in + b_in + x;
    d = rotate_right(d_in ^ a, 16);
    c = c_in + d;
    b = rotate_right(b_in ^ c, 12);
    a = a + b + y;
    d = rotate_right(d ^ a, 8);
    c = c + d;
    b = rotate_right(b ^ c, 7);
    return {d, c, b, a};
  endfunction

  // Sixteen output words, word i in bits 32i+31 to 32i
  function automatic logic [511:0] compress(input logic [255:0] chaining, input logic [511:0] block,
                                            input logic [63:0] counter, input logic [31:0] block_length,
                                            input logic [31:0] flags);
    /* verilator no_inline_task */
    logic [31:0] v [16];
    logic [31:0] m [16];
    logic [31:0] permuted [16];
    logic [127:0] quad;
    logic [511:0] result;
    int column [4][4];
    int diagonal [4][4];
    column = '{'{0, 4, 8, 12}, '{1, 5, 9, 13}, '{2, 6, 10, 14}, '{3, 7, 11, 15}};
    diagonal = '{'{0, 5, 10, 15}, '{1, 6, 11, 12}, '{2, 7, 8, 13}, '{3, 4, 9, 14}};

    for (int i = 0; i < 8; i++) begin
      v[i] = chaining[32*i +: 32];
    end
    for (int i = 0; i < 4; i++) begin
      v[8+i] = IV[i];
    end
    v[12] = counter[31:0];
    v[13] = counter[63:32];
    v[14] = block_length;
    v[15] = flags;
    for (int i = 0; i < 16; i++) begin
      m[i] = block[32*i +: 32];
    end

    for (int round = 0; round < 7; round++) begin
      for (int g = 0; g < 4; g++) begin
        quad = g_function(v[column[g][0]], v[column[g][1]], v[column[g][2]], v[column[g][3]], m[2*g], m[2*g+1]);
        {v[column[g][3]], v[column[g][2]], v[column[g][1]], v[column[g][0]]} = quad;
      end
      for (int g = 0; g < 4; g++) begin
        quad = g_function(v[diagonal[g][0]], v[diagonal[g][1]], v[diagonal[g][2]], v[diagonal[g][3]],
                          m[8+2*g], m[9+2*g]);
        {v[diagonal[g][3]], v[diagonal[g][2]], v[diagonal[g][1]], v[diagonal[g][0]]} = quad;
      end
      for (int i = 0; i < 16; i++) begin
        permuted[i] = m[SCHEDULE[i]];
      end
      m = permuted;
    end

    for (int i = 0; i < 8; i++) begin
      result[32*i +: 32] = v[i] ^ v[i+8];
      result[32*(i+8) +: 32] = v[i+8] ^ chaining[32*i +: 32];
    end
    return result;
  endfunction

  function automatic logic [27:0] line_mac(input logic [255:0] key, input logic [511:0] line,
                                           input logic [63:0] counter, input logic [29:0] address,
                                           input logic [2:0] level);
    /* verilator no_inline_task */
    logic [511:0] words;
    words = compress(key, line, counter, {2'b00, address}, {29'd0, level});
    return words[27:0];
  endfunction

  // Hash of the empty input, as bytes in order
  function automatic bit empty_hash_matches();
    /* verilator no_inline_task */
    logic [255:0] chaining;
    logic [511:0] words;
    logic [255:0] digest;
    for (int i = 0; i < 8; i++) begin
      chaining[32*i +: 32] = IV[i];
    end
    words = compress(chaining, '0, '0, '0, CHUNK_START | CHUNK_END | ROOT);
    for (int i = 0; i < 32; i++) begin
      digest[255 - 8*i -: 8] = words[8*i +: 8];
    end
    return digest == 256'haf1349b9f5f9a1a6a0404dea36dcc9499bcb25c9adc112b7cc9a93cae41f3262;
  endfunction

endpackage
