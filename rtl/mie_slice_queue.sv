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
  logic [COUNT_BITS-1:0]       remaining;

  assign space = count < COUNT_BITS'(DEPTH);
  assign data = places[0];
  assign pop = valid & ready;
  assign take = push & space;
  assign remaining = count - COUNT_BITS'(pop);

  // The output valid has its own register, so the port sees no gate after the flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      valid <= 1'b0;
    end else begin
      count <= remaining + COUNT_BITS'(take);
      valid <= (remaining != '0) | take;
    end
  end

  // A push lands behind whatever stays after the pop.
  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (!rst_n)
        places[place] <= '0;
      else if (take && remaining == COUNT_BITS'(place))
        places[place] <= push_data;
      else if (pop && place + 1 < DEPTH)
        places[place] <= places[(place + 1) % DEPTH];
    end
  end

endmodule
