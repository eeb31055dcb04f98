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
  input  logic [7:0] lookup_tag,
  output logic       lookup_forward,
  output logic [7:0] lookup_up_tag
);

  logic [DEPTH-1:0] forward_q [4];
  logic [7:0]       up_tag_q [4][DEPTH];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (!reset_n)
          forward_q[slice][entry] <= 1'b0;
        else if (write && write_slice == 2'(slice) && write_entry == 5'(entry))
          forward_q[slice][entry] <= write_forward;
        if (write && write_slice == 2'(slice) && write_entry == 5'(entry))
          up_tag_q[slice][entry] <= write_up_tag;
      end
    end
  end

  // Node cache tags (bit 7) and entries past the depth are never forwarded.
  always_comb begin
    lookup_forward = 1'b0;
    lookup_up_tag = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (lookup_tag[4:0] == 5'(entry)) begin
        lookup_forward = !lookup_tag[7] && forward_q[lookup_tag[6:5]][entry];
        lookup_up_tag = up_tag_q[lookup_tag[6:5]][entry];
      end
    end
  end

endmodule
