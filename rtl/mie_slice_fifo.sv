// Register FIFO with a read pointer, for queues that stay inside the slice.
module mie_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,          // a push in the same cycle stays
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] places;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [COUNT_BITS-1:0]       count;

  assign valid = count != '0;
  assign data = places[read_pointer];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1))
      return '0;
    return pointer + POINTER_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      read_pointer <= '0;
      write_pointer <= POINTER_BITS'(push);
      count <= COUNT_BITS'(push);
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop && valid)
        read_pointer <= advance(read_pointer);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop && valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      places[clear ? '0 : write_pointer] <= push_data;
  end

endmodule
