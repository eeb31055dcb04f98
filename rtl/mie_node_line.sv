// Line register of the node cache with its delta operations and the minimum and maximum search.
module mie_node_line (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_low,      // bits 255:0 from row 2i
  input  logic         load_high,     // bits 511:256 from row 2i+1
  input  logic [255:0] row_data,
  input  logic         clear,         // whole line to zero
  input  logic         increment,     // delta at slot plus one
  input  logic [5:0]   slot,
  input  logic         set_base,
  input  logic [63:0]  base_in,
  input  logic         clear_deltas,
  input  logic         search_start,  // minimum to 127, maximum to 0
  input  logic         rotate,        // deltas move down by four, the low four pass the search
  input  logic         subtract,      // with rotate: the low four lose the minimum
  output logic [511:0] line,
  output logic [63:0]  base,
  output logic [6:0]   slot_delta,    // delta at slot one cycle ago
  output logic [6:0]   slot_increment,
  output logic         slot_full,
  output logic [6:0]   delta_min,
  output logic [6:0]   delta_max
);

  logic         clk_line;
  logic         clk_search;
  logic         line_enable;
  logic [511:0] line_next;
  logic [447:0] deltas;
  logic [447:0] deltas_next;
  logic [27:0]  low_four;
  logic [27:0]  low_four_next;
  logic [63:0]  slot_hot;

  assign base = line[63:0];
  assign deltas = line[511:64];
  assign low_four = deltas[27:0];

  // SLOT REGISTERS
  // The delta at the slot is read one cycle before use, so the slot's select over all 64 deltas
  // never reaches the line register, its clock gate or the adder's operands in the same cycle.
  always_ff @(posedge clk) begin
    slot_delta <= deltas[7*slot +: 7];
    slot_increment <= deltas[7*slot +: 7] + 7'd1;
    slot_full <= (deltas[7*slot +: 7] == 7'h7f);
    slot_hot <= 64'd1 << slot;
  end

  // DELTA FIELD
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (subtract)
        low_four_next[7*k +: 7] = low_four[7*k +: 7] - delta_min;
      else
        low_four_next[7*k +: 7] = low_four[7*k +: 7];
    end
  end

  always_comb begin
    deltas_next = deltas;
    if (clear_deltas) begin
      deltas_next = '0;
    end else if (rotate) begin
      deltas_next = {low_four_next, deltas[447:28]};
    end else if (increment) begin
      for (int k = 0; k < 64; k++) begin
        if (slot_hot[k])
          deltas_next[7*k +: 7] = slot_increment;
      end
    end
  end

  // LINE REGISTER
  always_comb begin
    if (clear)
      line_next = '0;
    else if (load_low)
      line_next = {line[511:256], row_data};
    else if (load_high)
      line_next = {row_data, line[255:0]};
    else
      line_next = {deltas_next, set_base ? base_in : line[63:0]};
  end

  assign line_enable = clear || load_low || load_high || increment || set_base || clear_deltas || rotate;

  mie_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_line)
  );

  always_ff @(posedge clk_line) begin
    line <= line_next;
  end

  // MINIMUM AND MAXIMUM SEARCH
  logic [6:0] pair_min [2];
  logic [6:0] pair_max [2];
  logic [6:0] four_min;
  logic [6:0] four_max;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [6:0] first;
      logic [6:0] second;
      first = low_four[14*pair +: 7];
      second = low_four[14*pair+7 +: 7];
      pair_min[pair] = (first < second) ? first : second;
      pair_max[pair] = (first > second) ? first : second;
    end
    four_min = (pair_min[0] < pair_min[1]) ? pair_min[0] : pair_min[1];
    four_max = (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
  end

  mie_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_start || (rotate && !subtract)),
    .test_enable (scan_en),
    .gated_clk   (clk_search)
  );

  always_ff @(posedge clk_search) begin
    if (search_start) begin
      delta_min <= 7'h7f;
      delta_max <= 7'h00;
    end else begin
      if (four_min < delta_min)
        delta_min <= four_min;
      if (four_max > delta_max)
        delta_max <= four_max;
    end
  end

endmodule
