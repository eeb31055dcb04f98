// Four-entry side-band event queue of one source, with its lost flag.
module mie_top_event_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [29:0] in_addr,
  output logic        out_valid,
  output logic        out_valid_next,
  output logic [1:0]  out_kind,
  output logic [29:0] out_addr,
  output logic        out_lost,
  input  logic        out_pop
);

  localparam int PLACES = 5;

  // INPUT REGISTER
  // Every source's ready is a flip-flop of its own, since a shared one would run to all five sources.
  // The event is registered before the queue sees it, because the slice outputs arrive late.
  logic        arrive_q;
  logic [1:0]  kind_in_q;
  logic [29:0] addr_in_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n)
      in_ready <= 1'b0;
    else
      in_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      arrive_q <= 1'b0;
    else
      arrive_q <= in_valid && in_ready;
    kind_in_q <= in_kind;
    addr_in_q <= in_addr;
  end

  // QUEUE
  // A fifth place keeps the place at the tail free at all times, so the input register is written
  // there every cycle and the write enables are a pointer decode. Only the tail step depends on room.
  logic [1:0]  kind_q [PLACES];
  logic [29:0] addr_q [PLACES];
  logic        lost_q [PLACES];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [2:0]  count_q;
  logic [2:0]  count_next;
  logic        dropped_q;                   // an event was dropped since the last one queued
  logic        full;
  logic        push;
  logic        pop;

  function automatic logic [2:0] advance(input logic [2:0] place);
    if (place == 3'(PLACES - 1))
      return 3'd0;
    return place + 3'd1;
  endfunction

  assign pop = out_pop && count_q != 3'd0;
  assign full = count_q == 3'd4;
  assign push = arrive_q && (!full || pop);
  assign count_next = count_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      out_valid <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      if (push)
        tail_q <= advance(tail_q);
      if (pop)
        head_q <= advance(head_q);
      count_q <= count_next;
      out_valid <= count_next != 3'd0;
      if (push)
        dropped_q <= 1'b0;
      else if (arrive_q)
        dropped_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (tail_q == 3'(place)) begin
        kind_q[place] <= kind_in_q;
        addr_q[place] <= addr_in_q;
        lost_q[place] <= dropped_q;
      end
    end
  end

  assign out_valid_next = count_next != 3'd0;
  assign out_kind = kind_q[head_q];
  assign out_addr = addr_q[head_q];
  assign out_lost = lost_q[head_q];

endmodule
