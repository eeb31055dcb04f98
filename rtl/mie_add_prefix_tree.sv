// Han-Carlson prefix levels that merge group generate and propagate signals.
module mie_add_prefix_tree #(
  parameter int WIDTH = 32,
  parameter int FIRST_LEVEL = 0,
  parameter int LAST_LEVEL = $clog2(WIDTH) + 1   // first level not built here
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,
  output logic [WIDTH-1:0] propagate_out
);

  localparam int LEVELS = LAST_LEVEL - FIRST_LEVEL;
  localparam int FINAL_LEVEL = $clog2(WIDTH);

  logic [WIDTH-1:0] level_generate [LEVELS+1];
  logic [WIDTH-1:0] level_propagate [LEVELS+1];

  assign level_generate[0] = generate_in;
  assign level_propagate[0] = propagate_in;

  // LEVELS
  // Odd bits run a Kogge-Stone tree from level 0 to the level before the last, and the last level gives each even bit its carry.
  for (genvar step = 0; step < LEVELS; step++) begin : g_level
    localparam int LEVEL = FIRST_LEVEL + step;
    localparam int SPAN = (LEVEL == 0 || LEVEL == FINAL_LEVEL) ? 1 : (1 << LEVEL);
    localparam int MERGED_PARITY = (LEVEL == FINAL_LEVEL) ? 0 : 1;

    // Keep every level so that synthesis cannot fold the tree into a ripple chain.
    (* keep *) logic [WIDTH-1:0] merged_generate;
    logic [WIDTH-1:0] merged_propagate;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN && position % 2 == MERGED_PARITY) begin : g_merge
        assign merged_generate[position] = level_generate[step][position] | (level_propagate[step][position] & level_generate[step][position-SPAN]);
        assign merged_propagate[position] = level_propagate[step][position] & level_propagate[step][position-SPAN];
      end else begin : g_pass
        assign merged_generate[position] = level_generate[step][position];
        assign merged_propagate[position] = level_propagate[step][position];
      end
    end

    assign level_generate[step+1] = merged_generate;
    assign level_propagate[step+1] = merged_propagate;
  end

  assign generate_out = level_generate[LEVELS];
  assign propagate_out = level_propagate[LEVELS];

endmodule
