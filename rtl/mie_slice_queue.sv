// Shift queue whose first place is the output register.
module mie_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             space          // a push is taken this cycle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0]       count;
  logic [DEPTH-1:0][WIDTH-1:0] places;
  logic                        pop;
  logic                        take;
  logic [COUNT_BITS-1:0]       count_kept;     // next count without a pop
  logic [COUNT_BITS-1:0]       count_popped;
  logic [DEPTH-1:0][WIDTH-1:0] places_kept;
  logic [DEPTH-1:0][WIDTH-1:0] places_popped;

  assign space = count < COUNT_BITS'(DEPTH);
  assign data = places[0];
  assign pop = valid & ready;
  assign take = push & space;

  // NEXT STATE FOR BOTH POP OUTCOMES
  // Ready arrives late from the top, so it only selects between two prepared next states.
  assign count_kept = count + COUNT_BITS'(take);
  assign count_popped = count - COUNT_BITS'(1) + COUNT_BITS'(take);

  // A push lands behind whatever stays after the pop.
  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      places_kept[place] = places[place];
      if (take && count == COUNT_BITS'(place))
        places_kept[place] = push_data;

      places_popped[place] = (place + 1 < DEPTH) ? places[(place + 1) % DEPTH] : places[place];
      if (take && count == COUNT_BITS'(place + 1))
        places_popped[place] = push_data;
    end
  end

  // The output valid has its own register, so the port sees no gate after the flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      valid <= 1'b0;
    end else if (pop) begin
      count <= count_popped;
      valid <= count_popped != '0;
    end else begin
      count <= count_kept;
      valid <= count_kept != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      places <= '0;
    else if (pop)
      places <= places_popped;
    else
      places <= places_kept;
  end

endmodule
