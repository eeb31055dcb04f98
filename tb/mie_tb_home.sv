module mie_tb_home (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         up_req_valid,
  input  logic         up_req_ready,
  output logic [1:0]   up_req_opcode,
  output logic [7:0]   up_req_tag,
  output logic [29:0]  up_req_addr,
  output logic [255:0] up_req_data,
  output logic         up_req_last
);

  import mie_tb_pkg::*;

  request_t request;
  bit active;
  int beat;
  int tag;
  int next_tag;
  bit presenting;

  initial begin
    up_req_valid = 1'b0;
    up_req_opcode = '0;
    up_req_tag = '0;
    up_req_addr = '0;
    up_req_data = '0;
    up_req_last = 1'b0;
    active = 0;
    beat = 0;
    tag = 0;
    next_tag = 0;
    presenting = 0;
  end

  function automatic int free_tag();
    for (int step = 0; step < 256; step++) begin
      int candidate;
      candidate = (next_tag + step) % 256;
      if (!model.pending[candidate].busy) begin
        next_tag = (candidate + 1) % 256;
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic int beats_of(input logic [1:0] opcode);
    return (opcode == OP_WRITE || opcode == OP_CONFIG) ? 2 : 1;
  endfunction

  always @(posedge clk_core) begin
    bit show;

    if (up_req_valid && up_req_ready) begin
      presenting = 0;
      if (beat == beats_of(request.opcode) - 1) begin
        model.accept_request(request, tag);
        active = 0;
      end else begin
        beat = beat + 1;
      end
    end

    // A reset drops a request whose first beat was taken, and keeps one that was only shown
    if (!rst_core_n && active && beat > 0) begin
      active = 0;
      presenting = 0;
    end

    if (!active && model.request_queue.size() > 0) begin
      tag = free_tag();
      if (tag >= 0) begin
        request = model.request_queue.pop_front();
        active = 1;
        beat = 0;
      end
    end
    model.home_busy = active;

    show = active && (presenting || $urandom_range(99) >= home_gap_percent);
    if (show) begin
      presenting = 1;
      up_req_valid <= 1'b1;
      up_req_opcode <= request.opcode;
      up_req_tag <= 8'(tag);
      up_req_addr <= request.address;
      up_req_data <= request.data[256*beat +: 256];
      up_req_last <= beat == beats_of(request.opcode) - 1;
    end else begin
      up_req_valid <= 1'b0;
      up_req_last <= 1'b0;
    end
  end

endmodule
