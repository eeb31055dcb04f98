// Response merge: read data, slice responses and config done into the up_rsp_ queue.
module mie_response_merge (
  input  logic         clk,
  input  logic         reset_n,

  output logic         up_rsp_valid,
  input  logic         up_rsp_ready,
  output logic [1:0]   up_rsp_kind,
  output logic [7:0]   up_rsp_tag,
  output logic [1:0]   up_rsp_status,
  output logic [255:0] up_rsp_data,
  output logic         up_rsp_last,

  input  logic [3:0]   slice_valid,
  output logic [3:0]   slice_ready,
  input  logic [7:0]   slice_kind,
  input  logic [31:0]  slice_tag,
  input  logic [7:0]   slice_status,

  input  logic         response_valid,
  input  logic         response_index,
  input  logic [255:0] response_data,
  input  logic         table_forward,       // looked up with the previous cycle's response_tag
  input  logic [7:0]   table_up_tag,
  output logic         merge_room,          // a line started now will find room for both beats

  input  logic         done_valid,
  output logic         done_ready,
  input  logic [7:0]   done_tag,
  input  logic [1:0]   done_status,

  output logic         empty
);

  localparam logic [1:0] KIND_READ_DATA = 2'd0;
  localparam logic [1:0] KIND_CONFIG_DONE = 2'd3;
  localparam int CONTROL_QUARTER = 2;

  typedef struct packed {
    logic [1:0]   kind;
    logic [7:0]   tag;
    logic [1:0]   status;
    logic         last;
    logic [255:0] data;
  } entry_t;

  // SLICE RESPONSE REGISTERS
  logic [3:0] held_valid_q;
  logic [1:0] held_kind_q [4];
  logic [7:0] held_tag_q [4];
  logic [1:0] held_status_q [4];
  logic [3:0] held_take;
  logic [3:0] arrive;

  assign arrive = slice_valid & slice_ready;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!reset_n) begin
        held_valid_q[slice] <= 1'b0;
        slice_ready[slice] <= 1'b0;
      end else begin
        held_valid_q[slice] <= arrive[slice] || (held_valid_q[slice] && !held_take[slice]);
        slice_ready[slice] <= !(arrive[slice] || (held_valid_q[slice] && !held_take[slice]));
      end
      if (arrive[slice]) begin
        held_kind_q[slice] <= slice_kind[2*slice +: 2];
        held_tag_q[slice] <= slice_tag[8*slice +: 8];
        held_status_q[slice] <= slice_status[2*slice +: 2];
      end
    end
  end

  // OUTPUT QUEUE
  // Three entries in a ring. A push writes at the write position, which only pushes move, so
  // up_rsp_ready reaches no entry and no entry's clock gate. It moves only the read position and the
  // count. A read line is started only when the queue can take both beats with no entry leaving, so
  // read data never waits.
  entry_t [2:0] entry_q;
  logic [2:0] write_q;                      // one-hot ring position
  (* keep *) logic [3:0][2:0] read_q;       // one-hot ring position, a copy per data quarter
  logic [2:0] used_q;                       // thermometer
  logic       pop;
  logic       read_commit;
  logic       other_push;
  logic [2:0] beat_position;
  logic [2:0] entry_write;
  logic [2:0] tag_write;
  entry_t     read_entry;
  entry_t     other_entry;
  entry_t     new_entry;
  entry_t     head;
  logic [4:0] later_q;                      // sources after the one served last
  logic [4:0] later_candidate;
  logic [4:0] grant;                        // one-hot
  logic [4:0] candidate;

  assign up_rsp_valid = used_q[0] && reset_n;
  assign pop = up_rsp_valid && up_rsp_ready;

  // READ LINE
  // Both beats are written at the write position and the next one whether or not the line goes
  // upstream, so the entries' write enables depend on registers only. Those slots are free because
  // the line started with room for both beats. The table answers for beat 0's tag in beat 1's cycle,
  // and only then do the positions and the count take the line, with the upstream tag in both entries.
  assign beat_position = response_index ? {write_q[1:0], write_q[2]} : write_q;
  assign read_commit = response_valid && response_index && table_forward;

  always_comb begin
    read_entry.kind = KIND_READ_DATA;
    read_entry.tag = table_up_tag;
    read_entry.status = 2'd0;
    read_entry.last = response_index;
    read_entry.data = response_data;
  end

  assign candidate = {done_valid, held_valid_q};

  // ROUND ROBIN
  // Slices 0 to 3, then config done. The register holds a mask of the sources after the one served
  // last rather than its number, so the grant needs no compare or modulo.
  assign later_candidate = candidate & later_q;

  always_comb begin
    grant = '0;
    for (int source = 4; source >= 0; source--) begin
      if (|later_candidate ? later_candidate[source] : candidate[source])
        grant = 5'(1) << source;
    end
  end

  assign other_push = !response_valid && |candidate && !used_q[2];
  assign held_take = grant[3:0] & {4{other_push}};
  assign done_ready = other_push && grant[4];

  always_comb begin
    other_entry.kind = grant[4] ? KIND_CONFIG_DONE : 2'd0;
    other_entry.tag = grant[4] ? done_tag : 8'd0;
    other_entry.status = grant[4] ? done_status : 2'd0;
    other_entry.last = 1'b1;
    other_entry.data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        other_entry.kind = other_entry.kind | held_kind_q[slice];
        other_entry.tag = other_entry.tag | held_tag_q[slice];
        other_entry.status = other_entry.status | held_status_q[slice];
      end
    end
  end

  assign new_entry = response_valid ? read_entry : other_entry;
  assign entry_write = response_valid ? beat_position : write_q & {3{other_push}};
  assign tag_write = response_valid ? write_q | beat_position : write_q & {3{other_push}};

  // A read line may start if at most one entry is in use once this cycle's push is in, and no read
  // line is being committed this cycle.
  assign merge_room = !used_q[1] && !(used_q[0] && |candidate) && !response_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_q <= '0;
      write_q <= 3'b001;
      for (int quarter = 0; quarter < 4; quarter++)
        read_q[quarter] <= 3'b001;
      later_q <= 5'b11110;
    end else begin
      if (read_commit)
        used_q <= pop ? {used_q[1:0], 1'b1} : {used_q[0], 2'b11};
      else if (other_push && !pop)
        used_q <= {used_q[1:0], 1'b1};
      else if (pop && !other_push)
        used_q <= {1'b0, used_q[2:1]};
      if (read_commit)
        write_q <= {write_q[0], write_q[2:1]};
      else if (other_push)
        write_q <= {write_q[1:0], write_q[2]};
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (pop)
          read_q[quarter] <= {read_q[quarter][1:0], read_q[quarter][2]};
      end
      if (other_push) begin
        for (int source = 0; source < 5; source++)
          later_q[source] <= |(grant & ((5'(1) << source) - 5'(1)));
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (entry_write[index]) begin
        entry_q[index].kind <= new_entry.kind;
        entry_q[index].status <= new_entry.status;
        entry_q[index].last <= new_entry.last;
        entry_q[index].data <= new_entry.data;
      end
      if (tag_write[index])
        entry_q[index].tag <= new_entry.tag;
      if (!reset_n)
        entry_q[index].last <= 1'b0;
    end
  end

  // OUTPUT SELECT
  // The read position is held four times, one copy for each 64-bit quarter of up_rsp_data, since one
  // copy drove the selects along the whole south edge and missed setup at the ports. Kind, tag,
  // status and last take the copy of bytes 16 to 23, the lanes nearest their pins. The keep attribute
  // stops synthesis from merging the copies.
  always_comb begin
    head = '0;
    for (int index = 0; index < 3; index++) begin
      if (read_q[CONTROL_QUARTER][index]) begin
        head.kind = head.kind | entry_q[index].kind;
        head.tag = head.tag | entry_q[index].tag;
        head.status = head.status | entry_q[index].status;
        head.last = head.last | entry_q[index].last;
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (read_q[quarter][index])
          head.data[64*quarter +: 64] = head.data[64*quarter +: 64] | entry_q[index].data[64*quarter +: 64];
      end
    end
  end

  assign up_rsp_kind = head.kind;
  assign up_rsp_tag = head.tag;
  assign up_rsp_status = head.status;
  assign up_rsp_data = head.data;
  assign up_rsp_last = head.last;

  assign empty = !used_q[0] && !(|held_valid_q) && !(|slice_valid);

endmodule
