// One end of a crossing FIFO: its line pointer, Gray copy and reset handshake.
module mie_async_fifo_pointer (
  input  logic       clk,
  input  logic       clear,         // a reset of either domain, seen in this clock
  input  logic       hold,          // keep this end down after the clear
  input  logic       advance,       // one line written or read
  input  logic [5:0] far_gray,      // other end, other clock
  input  logic       far_up,        // other end, other clock
  output logic [5:0] near_gray,
  output logic       near_up,
  output logic [5:0] pointer,
  output logic [5:0] far_pointer,
  output logic       usable
);

  logic [5:0] pointer_next;
  logic [5:0] far_gray_sync;
  logic       far_up_sync;

  // OWN POINTER
  always_comb begin
    pointer_next = pointer;
    if (clear)
      pointer_next = '0;
    else if (advance)
      pointer_next = pointer + 6'd1;
  end

  // The Gray copy steps once per line. A two-beat step would change two bits at once.
  always_ff @(posedge clk) begin
    pointer <= pointer_next;
    near_gray <= pointer_next ^ (pointer_next >> 1);
    near_up <= !clear && !hold;
  end

  // FAR POINTER
  mie_sync #(.WIDTH(7)) u_sync (
    .clk      (clk),
    .async_in ({far_up, far_gray}),
    .sync_out ({far_up_sync, far_gray_sync})
  );

  always_comb begin
    for (int index = 0; index < 6; index++)
      far_pointer[index] = ^(far_gray_sync >> index);
  end

  assign usable = near_up && far_up_sync;

endmodule
