// Side-band events: one queue per slice and one for the node cache, sent round robin.
module mie_sideband (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         accepting,           // initialization has ended

  input  logic [3:0]   slice_valid,
  output logic [3:0]   slice_ready,
  input  logic [7:0]   slice_kind,
  input  logic [119:0] slice_addr,
  input  logic         node_valid,
  output logic         node_ready,
  input  logic [1:0]   node_kind,
  input  logic [29:0]  node_addr,

  output logic         sb_valid,
  output logic [1:0]   sb_event,
  output logic [29:0]  sb_addr,
  output logic         sb_lost
);

  logic [4:0]  source_valid;
  logic [4:0]  source_ready;
  logic [9:0]  source_kind;
  logic [149:0] source_addr;
  logic [4:0]  head_valid;
  logic [4:0]  head_valid_next;
  logic [9:0]  head_kind;
  logic [149:0] head_addr;
  logic [4:0]  head_lost;
  logic [4:0]  pop;

  assign source_valid = {node_valid, slice_valid};
  assign source_kind = {node_kind, slice_kind};
  assign source_addr = {node_addr, slice_addr};
  assign slice_ready = source_ready[3:0];
  assign node_ready = source_ready[4];

  // QUEUES
  for (genvar source = 0; source < 5; source++) begin : g_queue
    mie_top_event_queue u_queue (
      .clk            (clk),
      .reset_n        (reset_n),
      .in_valid       (source_valid[source]),
      .in_ready       (source_ready[source]),
      .in_kind        (source_kind[2*source +: 2]),
      .in_addr        (source_addr[30*source +: 30]),
      .out_valid      (head_valid[source]),
      .out_valid_next (head_valid_next[source]),
      .out_kind       (head_kind[2*source +: 2]),
      .out_addr       (head_addr[30*source +: 30]),
      .out_lost       (head_lost[source]),
      .out_pop        (pop[source])
    );
  end

  // ROUND ROBIN
  // The first waiting source after the last winner is granted, else the first waiting source.
  logic [2:0] last_q;
  logic [4:0] after_last;
  logic [4:0] grant;
  logic [2:0] winner;
  logic       send;

  always_comb begin
    after_last = head_valid & ~((5'b00010 << last_q) - 5'd1);
    if (after_last != '0)
      grant = after_last & (~after_last + 5'd1);
    else
      grant = head_valid & (~head_valid + 5'd1);
    winner = '0;
    for (int source = 0; source < 5; source++) begin
      if (grant[source])
        winner = 3'(source);
    end
  end

  // The output registers' enable comes from one flip-flop rather than from the five queues.
  logic waiting_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      waiting_q <= 1'b0;
    else
      waiting_q <= |head_valid_next;
  end

  assign send = accepting && waiting_q;

  always_comb begin
    pop = '0;
    if (send)
      pop = grant;
  end

  // OUTPUT REGISTERS
  logic valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_q <= '0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
      if (send)
        last_q <= winner;
    end
    if (send) begin
      sb_event <= '0;
      sb_addr <= '0;
      sb_lost <= 1'b0;
      for (int source = 0; source < 5; source++) begin
        if (grant[source]) begin
          sb_event <= head_kind[2*source +: 2];
          sb_addr <= head_addr[30*source +: 30];
          sb_lost <= head_lost[source];
        end
      end
    end
    if (!reset_n)
      sb_lost <= 1'b0;
  end

  assign sb_valid = valid_q && reset_n;

endmodule
