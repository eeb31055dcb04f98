// Working copy of one leaf-counter line, with one delta read and one delta write per cycle.
module mie_leaf_line (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   load_half,      // take a half from the data SRAMs
  input  logic [255:0] load_data,
  input  logic         base_write,
  input  logic [63:0]  base_value,
  input  logic         deltas_clear,
  input  logic         delta_write,
  input  logic [5:0]   delta_write_index,
  input  logic [6:0]   delta_write_value,
  input  logic [5:0]   delta_read_index,
  output logic [6:0]   delta_read_value,
  output logic [63:0]  base,
  output logic [511:0] line
);

  logic        enable;
  logic        clk_line;
  logic [511:0] next_line;

  assign enable = (|load_half) | base_write | deltas_clear | delta_write;

  mie_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (clk_line)
  );

  // BASE
  assign next_line[63:0] = load_half[0] ? load_data[63:0] : (base_write ? base_value : line[63:0]);

  // DELTAS
  for (genvar index = 0; index < 64; index++) begin : g_delta
    localparam int LOW = 64 + 7 * index;

    logic field_write;

    assign field_write = delta_write && delta_write_index == 6'(index);

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_bit
      localparam int POSITION = LOW + bit_index;
      localparam int HALF = POSITION / 256;

      assign next_line[POSITION] = load_half[HALF] ? load_data[POSITION % 256]
                                 : deltas_clear ? 1'b0
                                 : field_write ? delta_write_value[bit_index]
                                 : line[POSITION];
    end
  end

  always_ff @(posedge clk_line) begin
    line <= next_line;
  end

  assign base = line[63:0];
  assign delta_read_value = line[64 + 7 * delta_read_index +: 7];

endmodule
