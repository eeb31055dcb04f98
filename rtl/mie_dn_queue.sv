// Downstream request queue: whole lines from the slices and the node cache into the request FIFO.
module mie_dn_queue (
  input  logic          clk,
  input  logic          reset_n,

  input  logic [3:0]    slice_valid,
  output logic [3:0]    slice_ready,
  input  logic [3:0]    slice_write,
  input  logic [31:0]   slice_tag,
  input  logic [119:0]  slice_addr,
  input  logic [111:0]  slice_mac,
  input  logic [511:0]  slice_data,
  input  logic [3:0]    slice_last,
  input  logic [3:0]    slice_forward,
  input  logic [31:0]   slice_up_tag,
  output logic [3:0]    slice_accept,
  output logic          mc_restart,

  input  logic          node_valid,
  output logic          node_ready,
  input  logic          node_write,
  input  logic [7:0]    node_tag,
  input  logic [29:0]   node_addr,
  input  logic [27:0]   node_mac,
  input  logic [511:0]  node_line,
  output logic          node_accept,

  output logic          fifo_write,
  output logic          fifo_beat,
  output logic [309:0]  fifo_data,
  output logic          fifo_advance,
  input  logic [5:0]    fifo_far_pointer,
  input  logic          fifo_usable,
  input  logic          response_usable,
  input  logic [5:0]    accepted_count,
  input  logic          mc_reset_seen,

  output logic          table_write,
  output logic [1:0]    table_slice,
  output logic [4:0]    table_entry,
  output logic          table_forward,
  output logic [7:0]    table_up_tag,

  output logic          idle
);

  localparam logic [2:0] NODE = 3'd4;
  localparam int PORT_BITS = 205;

  // SLICE PORT BUFFERS
  // Every slice transfer lands in a two-place buffer beside its slice before any arbitration, because
  // the slice outputs arrive late in the cycle. The slice ready is a register that stays high while the
  // buffer keeps a free place for the next cycle. A place loads whenever it is free, so its enable
  // comes from flip-flops alone.
  logic [3:0]   port_valid;
  logic [3:0]   port_ready;                 // arbiter's ready toward the buffer heads
  logic [3:0]   port_write;
  logic [31:0]  port_tag;
  logic [119:0] port_addr;
  logic [111:0] port_mac;
  logic [511:0] port_data;
  logic [3:0]   port_last;
  logic [3:0]   port_forward;
  logic [31:0]  port_up_tag;
  logic [3:0]   port_empty;
  logic [3:0]   port_mid_line;
  logic         open;                       // no clk_mc restart under way, so new lines may start

  for (genvar source = 0; source < 4; source++) begin : g_port
    logic [PORT_BITS-1:0] incoming;
    logic [PORT_BITS-1:0] place_q [2];
    logic [1:0]           count_q;
    logic [1:0]           count_next;
    logic                 mid_line_q;       // the slice has sent part of a line
    logic                 mid_line_next;
    logic                 push;
    logic                 pull;

    assign incoming = {slice_write[source], slice_tag[8*source +: 8], slice_addr[30*source +: 30],
                       slice_mac[28*source +: 28], slice_data[128*source +: 128], slice_last[source],
                       slice_forward[source], slice_up_tag[8*source +: 8]};
    assign push = slice_valid[source] && slice_ready[source];
    assign pull = count_q != 2'd0 && port_ready[source];
    assign count_next = count_q + 2'(push) - 2'(pull);
    assign mid_line_next = push ? !slice_last[source] : mid_line_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_q <= '0;
        mid_line_q <= 1'b0;
        slice_ready[source] <= 1'b0;
      end else begin
        count_q <= count_next;
        mid_line_q <= mid_line_next;
        slice_ready[source] <= count_next != 2'd2 && (mid_line_next || open);
      end
    end

    always_ff @(posedge clk) begin
      if (count_q == 2'd0 || pull)
        place_q[0] <= count_q == 2'd2 ? place_q[1] : incoming;
      if (count_q == 2'd1 && !pull)
        place_q[1] <= incoming;
    end

    assign port_valid[source] = count_q != 2'd0;
    assign {port_write[source], port_tag[8*source +: 8], port_addr[30*source +: 30],
            port_mac[28*source +: 28], port_data[128*source +: 128], port_last[source],
            port_forward[source], port_up_tag[8*source +: 8]} = place_q[0];
    assign port_empty[source] = count_q == 2'd0;
    assign port_mid_line[source] = mid_line_q;
  end

  // LINE IN PROGRESS
  logic         active_q;
  logic [2:0]   source_q;
  logic [1:0]   count_q;                    // transfers of a slice line taken so far
  logic         node_step_q;                // second beat of a node write
  logic         sink_q;                     // the FIFO went down under this line
  logic [5:0]   reserve_q;                  // lines given a FIFO slot since the FIFO came up
  logic         restart_pending_q;
  logic [2:0]   quiet_q;                    // cycles left with no grant after mc_restart

  logic [3:0]   take;
  logic         slice_take;
  logic         node_take;
  logic         node_step;
  logic         line_end;
  logic [127:0] transfer;
  logic         sink_now;

  assign take = port_valid & port_ready;
  assign slice_take = |take;
  assign node_step = active_q && source_q == NODE;
  assign node_take = node_valid && node_ready;
  assign line_end = (slice_take && port_last[source_q[1:0]]) || node_take;
  assign transfer = port_data[128*source_q[1:0] +: 128];
  assign sink_now = sink_q || !fifo_usable;

  // GRANT
  // A grant raises ready from the next cycle on. The source that ends a line is passed over once,
  // because its valid in that cycle still shows the transfer being taken.
  logic [4:0]   candidate;
  logic [2:0]   last_grant_q;
  logic [2:0]   winner;
  logic         grant;
  logic [5:0]   used;
  logic [6:0]   record_write_q;
  logic [6:0]   record_read_q;
  logic [6:0]   record_used;
  logic         room;

  assign used = reserve_q - fifo_far_pointer;
  assign record_used = record_write_q - record_read_q;
  assign room = !used[5] && record_used < 7'd60;

  // While the channel side restarts, lines still in the slice buffers are granted and dropped, since
  // their slices send them again after mc_restart. The node cache keeps its line until then.
  logic drain;
  logic grant_open;

  assign open = !restart_pending_q && !mc_reset_seen && quiet_q == 3'd0;
  assign drain = !open && quiet_q == 3'd0;

  always_comb begin
    candidate = {node_valid && open, port_valid};
    if (active_q)
      candidate[source_q] = 1'b0;
  end

  always_comb begin
    winner = last_grant_q;
    for (int step = 5; step >= 1; step--) begin
      if (candidate[(32'(last_grant_q) + step) % 5])
        winner = 3'((32'(last_grant_q) + step) % 5);
    end
  end

  assign grant_open = open && fifo_usable && room;
  assign grant = (!active_q || line_end) && |candidate && (grant_open || drain);

  // READY
  logic [3:0] port_ready_next;
  logic       node_ready_next;

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      port_ready_next[source] = (grant && winner == 3'(source))
                                || (active_q && !line_end && source_q == 3'(source));
    end
    node_ready_next = (grant && winner == NODE && !node_write)
                      || (node_step && !node_step_q && node_write);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      source_q <= '0;
      count_q <= '0;
      node_step_q <= 1'b0;
      sink_q <= 1'b0;
      last_grant_q <= '0;
      port_ready <= '0;
      node_ready <= 1'b0;
    end else begin
      port_ready <= port_ready_next;
      node_ready <= node_ready_next;
      if (grant) begin
        active_q <= 1'b1;
        source_q <= winner;
        count_q <= '0;
        node_step_q <= 1'b0;
        sink_q <= !grant_open;
        last_grant_q <= winner;
      end else begin
        if (line_end)
          active_q <= 1'b0;
        if (slice_take)
          count_q <= count_q + 2'd1;
        if (node_step)
          node_step_q <= 1'b1;
        if (active_q && !fifo_usable)
          sink_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !fifo_usable)
      reserve_q <= '0;
    else if (grant && grant_open)
      reserve_q <= reserve_q + 6'd1;
  end

  // ASSEMBLY
  logic [255:0] assemble_q;
  logic         head_write_q;
  logic [7:0]   head_tag_q;
  logic [29:0]  head_addr_q;
  logic [27:0]  head_mac_q;
  logic         beat_pending_q;             // a whole beat waits in assemble_q
  logic         beat_index_q;
  logic         beat_last_q;
  logic         beat_sink_q;
  logic [2:0]   beat_source_q;
  logic         beat_done;
  logic         beat_index;
  logic         beat_last;
  logic [1:0]   slice;

  assign slice = source_q[1:0];

  always_comb begin
    beat_done = 1'b0;
    beat_index = 1'b0;
    beat_last = 1'b0;
    if (slice_take) begin
      beat_done = count_q[0] || port_last[slice];
      beat_index = count_q[1];
      beat_last = port_last[slice];
    end else if (node_step) begin
      beat_done = 1'b1;
      beat_index = node_step_q;
      beat_last = node_step_q || !node_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_take && !count_q[0])
      assemble_q[127:0] <= transfer;
    if (slice_take && count_q[0])
      assemble_q[255:128] <= transfer;
    if (node_step)
      assemble_q <= node_step_q ? node_line[511:256] : node_line[255:0];
    if (slice_take && count_q == 2'd0) begin
      head_write_q <= port_write[slice];
      head_tag_q <= port_tag[8*slice +: 8];
      head_addr_q <= port_addr[30*slice +: 30];
      head_mac_q <= port_mac[28*slice +: 28];
    end
    if (node_step && !node_step_q) begin
      head_write_q <= node_write;
      head_tag_q <= node_tag;
      head_addr_q <= node_addr;
      head_mac_q <= node_mac;
    end
    if (beat_done) begin
      beat_index_q <= beat_index;
      beat_last_q <= beat_last;
      beat_sink_q <= sink_now;
      beat_source_q <= source_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_pending_q <= 1'b0;
    else
      beat_pending_q <= beat_done;
  end

  // FIFO WRITE
  assign fifo_write = beat_pending_q && !beat_sink_q && fifo_usable;
  assign fifo_beat = beat_index_q;
  assign fifo_advance = fifo_write && beat_last_q;
  assign fifo_data = {beat_last_q, head_write_q, head_tag_q, head_addr_q,
                      beat_index_q ? head_mac_q[27:14] : head_mac_q[13:0], assemble_q};

  // READ TABLE
  assign table_write = slice_take && count_q == 2'd0 && !port_write[slice];
  assign table_slice = slice;
  assign table_entry = port_tag[8*slice +: 5];
  assign table_forward = port_forward[slice];
  assign table_up_tag = port_up_tag[8*slice +: 8];

  // SOURCE RECORD AND ACCEPTS
  // One source per published line, in FIFO order. Lines are accepted at dn_req_ in that order.
  logic [2:0] record_q [64];
  logic [5:0] popped_q;
  logic       pop;
  logic       restart;
  logic [2:0] head_source;

  assign pop = accepted_count != popped_q;
  assign head_source = record_q[record_read_q[5:0]];
  assign restart = restart_pending_q && !mc_reset_seen && fifo_usable && response_usable && !active_q
                   && !beat_pending_q && !pop && &port_empty && !(|port_mid_line);

  always_ff @(posedge clk) begin
    if (fifo_advance)
      record_q[record_write_q[5:0]] <= beat_source_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_write_q <= '0;
      record_read_q <= '0;
      popped_q <= '0;
      slice_accept <= '0;
      node_accept <= 1'b0;
      restart_pending_q <= 1'b0;
      mc_restart <= 1'b0;
      quiet_q <= '0;
    end else begin
      slice_accept <= '0;
      node_accept <= 1'b0;
      if (fifo_advance)
        record_write_q <= record_write_q + 7'd1;
      if (pop) begin
        popped_q <= popped_q + 6'd1;
        if (record_used != 7'd0) begin
          record_read_q <= record_read_q + 7'd1;
          if (head_source == NODE)
            node_accept <= 1'b1;
          else
            slice_accept[head_source[1:0]] <= 1'b1;
        end
      end
      if (restart)
        record_read_q <= record_write_q;
      restart_pending_q <= mc_reset_seen || (restart_pending_q && !restart);
      mc_restart <= restart;

      // The partitions count a line taken after mc_restart as new. No transfer is taken until
      // they have seen the pulse through their input registers.
      if (restart)
        quiet_q <= 3'd4;
      else if (quiet_q != 3'd0)
        quiet_q <= quiet_q - 3'd1;
    end
  end

  assign idle = !active_q && !beat_pending_q && &port_empty;

endmodule
