// Four-entry side-band event queue of one source, with its lost flag.
module mie_top_event_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [29:0] in_addr,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [29:0] out_addr,
  output logic        out_lost,
  input  logic        out_pop
);

  logic [1:0]  kind_q [4];
  logic [29:0] addr_q [4];
  logic [3:0]  lost_q;
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic        dropped_q;                   // an event was dropped since the last one queued
  logic        arrive;
  logic        full;
  logic        push;
  logic        pop;

  assign arrive = in_valid && in_ready;
  assign pop = out_pop && count_q != 3'd0;
  assign full = count_q == 3'd4;
  assign push = arrive && (!full || pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      dropped_q <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      if (push)
        tail_q <= tail_q + 2'd1;
      if (pop)
        head_q <= head_q + 2'd1;
      count_q <= count_q + 3'(push) - 3'(pop);
      if (push)
        dropped_q <= 1'b0;
      else if (arrive)
        dropped_q <= 1'b1;
    end
    if (push) begin
      kind_q[tail_q] <= in_kind;
      addr_q[tail_q] <= in_addr;
      lost_q[tail_q] <= dropped_q;
    end
  end

  assign out_valid = count_q != 3'd0;
  assign out_kind = kind_q[head_q];
  assign out_addr = addr_q[head_q];
  assign out_lost = lost_q[head_q];

endmodule
