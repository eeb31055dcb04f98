// Upstream tag and forward bit of each slice read, indexed by engine tag.
module mie_top_read_table #(
  parameter int DEPTH = 12
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       write,
  input  logic [1:0] write_slice,
  input  logic [4:0] write_entry,
  input  logic       write_forward,
  input  logic [7:0] write_up_tag,
  input  logic [7:0] lookup_tag,          // register-file read data, taken every cycle
  output logic       lookup_forward,      // for the tag of the previous cycle
  output logic [7:0] lookup_up_tag
);

  // WRITE REGISTERS
  // The write comes straight from the slice ports through the downstream queue's select, so it is
  // registered before the entry decode. The late write is safe because the read's response arrives
  // many cycles after the read passes the queue.
  logic       write_q;
  logic [1:0] write_slice_q;
  logic [4:0] write_entry_q;
  logic       write_forward_q;
  logic [7:0] write_up_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_q <= 1'b0;
    else
      write_q <= write;
    write_slice_q <= write_slice;
    write_entry_q <= write_entry;
    write_forward_q <= write_forward;
    write_up_tag_q <= write_up_tag;
  end

  // TABLE
  logic [DEPTH-1:0] forward_q [4];
  logic [7:0]       up_tag_q [4][DEPTH];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (!reset_n)
          forward_q[slice][entry] <= 1'b0;
        else if (write_q && write_slice_q == 2'(slice) && write_entry_q == 5'(entry))
          forward_q[slice][entry] <= write_forward_q;
        if (write_q && write_slice_q == 2'(slice) && write_entry_q == 5'(entry))
          up_tag_q[slice][entry] <= write_up_tag_q;
      end
    end
  end

  // LOOKUP
  // The tag is registered next to the register file, so the select starts at a flip-flop.
  logic [7:0] lookup_tag_q;

  always_ff @(posedge clk)
    lookup_tag_q <= lookup_tag;

  // Node cache tags (bit 7) and entries past the depth are never forwarded.
  always_comb begin
    lookup_forward = 1'b0;
    lookup_up_tag = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (lookup_tag_q[4:0] == 5'(entry)) begin
        lookup_forward = !lookup_tag_q[7] && forward_q[lookup_tag_q[6:5]][entry];
        lookup_up_tag = up_tag_q[lookup_tag_q[6:5]][entry];
      end
    end
  end

endmodule
