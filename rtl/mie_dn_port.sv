// Channel-side port registers and the clk_mc ends of both crossing FIFOs.
module mie_dn_port (
  input  logic         clk,
  input  logic         reset_n,             // rst_mc_n, synchronized
  input  logic         core_reset_n,        // rst_core_n, synchronized to clk_mc

  output logic         dn_req_valid,
  input  logic         dn_req_ready,
  output logic         dn_req_write,
  output logic [7:0]   dn_req_tag,
  output logic [29:0]  dn_req_addr,
  output logic [255:0] dn_req_data,
  output logic [13:0]  dn_req_mac,
  output logic         dn_req_last,

  input  logic         dn_rsp_valid,
  output logic         dn_rsp_ready,
  input  logic [7:0]   dn_rsp_tag,
  input  logic [255:0] dn_rsp_data,
  input  logic [13:0]  dn_rsp_mac,
  input  logic         dn_rsp_last,

  output logic         request_read,
  output logic [5:0]   request_read_address,
  input  logic [319:0] request_read_data,
  input  logic [5:0]   request_far_gray,
  input  logic         request_far_up,
  output logic [5:0]   request_near_gray,
  output logic         request_near_up,

  output logic         response_write,
  output logic [5:0]   response_write_address,
  output logic [319:0] response_write_data,
  input  logic [5:0]   response_far_gray,
  input  logic         response_far_up,
  output logic [5:0]   response_near_gray,
  output logic         response_near_up,

  output logic [5:0]   accepted_gray        // lines accepted at dn_req_, kept through rst_mc_n
);

  typedef struct packed {
    logic         last;
    logic         write;
    logic [7:0]   tag;
    logic [29:0]  addr;
    logic [13:0]  mac;
    logic [255:0] data;
  } request_beat_t;

  typedef struct packed {
    logic         last;
    logic [7:0]   tag;
    logic [13:0]  mac;
    logic [255:0] data;
  } response_beat_t;

  // RESET MODES
  // A core reset alone cuts the request stream after the beat on the port and its write partner,
  // and drains the responses of reads that the controller already holds.
  logic mc_down;
  logic core_down;
  logic cut_q;
  logic drain_q;
  logic cutting;
  logic draining;

  assign mc_down = !reset_n;
  assign core_down = !core_reset_n;
  assign cutting = core_down || cut_q;
  assign draining = core_down || drain_q;

  // REQUEST FIFO READ END
  logic [5:0]    read_pointer;
  logic [5:0]    write_pointer_sync;
  logic          request_usable;
  logic          line_done;

  request_beat_t landing_beat;
  logic          landed_q;                  // the read data holds a beat not yet in a place
  logic          landed_second_q;           // that beat is beat 1 of a write
  logic          land_first_q;              // beat 0 read last cycle, its data is here now
  logic          need_second_q;             // beat 1 of fetch_line_q still to be read
  logic [4:0]    fetch_line_q;

  request_beat_t port_beat;
  logic          port_valid;
  logic [1:0]    place_valid;
  logic          head;
  logic          open_write;
  logic          keep_other;
  logic          landed_keep;
  logic          places_full;
  logic          read_room;
  logic          need_second;
  logic          pop;
  logic          second_wanted;
  logic          read_second;
  logic          read_first;
  logic          read;
  logic          line_available;
  logic          landed_next;

  assign landing_beat = request_beat_t'(request_read_data[309:0]);

  mie_async_fifo_pointer u_request_pointer (
    .clk         (clk),
    .clear       (mc_down || core_down),
    .hold        (cutting || draining),
    .advance     (line_done),
    .far_gray    (request_far_gray),
    .far_up      (request_far_up),
    .near_gray   (request_near_gray),
    .near_up     (request_near_up),
    .pointer     (read_pointer),
    .far_pointer (write_pointer_sync),
    .usable      (request_usable)
  );

  // Under a core reset only the beat on the port and the second beat of its write are kept.
  assign open_write = port_valid && port_beat.write && !port_beat.last;
  assign keep_other = place_valid[!head] && (!cutting || open_write);
  assign landed_keep = landed_q && (landed_second_q ? (!cutting || open_write) : !cutting);
  assign need_second = need_second_q && (!cutting || open_write);

  assign dn_req_valid = port_valid && reset_n;
  assign pop = dn_req_valid && dn_req_ready;

  // The register file keeps its read data until the next read, so a landed beat waits there while
  // both places are full. A read is issued only when the beat there is sure to move on in this cycle,
  // so that dn_req_ready reaches no register file input.
  assign places_full = place_valid[0] && place_valid[1];
  assign read_room = !landed_keep || !places_full;

  assign second_wanted = need_second || (land_first_q && !cutting && landing_beat.write);
  assign read_second = second_wanted && read_room;
  assign line_available = write_pointer_sync != read_pointer;
  assign read_first = !second_wanted && !land_first_q && !draining && request_usable && line_available
                      && read_room;
  assign read = read_first || read_second;

  assign line_done = (land_first_q && !landing_beat.write) || read_second;
  assign request_read = read;
  assign request_read_address = read_second ? {fetch_line_q, 1'b1} : {read_pointer[4:0], 1'b0};

  assign landed_next = read || (landed_keep && places_full);

  always_ff @(posedge clk) begin
    if (mc_down) begin
      landed_q <= 1'b0;
      land_first_q <= 1'b0;
      need_second_q <= 1'b0;
    end else begin
      landed_q <= landed_next;
      land_first_q <= read_first;
      need_second_q <= second_wanted && !read_second;
    end
    if (read)
      landed_second_q <= read_second;
    if (read_first)
      fetch_line_q <= read_pointer[4:0];
  end

  // OUTPUT PLACES
  // Two places hold the next beats, and dn_req_ selects the older one. A pop only clears its valid
  // flag and steps the head. A free place loads the read data in every cycle that holds a beat, so its
  // enable is a register. Each data quarter and the other fields have their own copy of the head and
  // of the enables, since the places stretch along the whole port. The copies are kept, because
  // synthesis merges equal registers.
  localparam int COPIES = 5;
  localparam int CONTROL = 4;

  request_beat_t [1:0]             place_beat;
  logic [COPIES-1:0]               head_q;
  logic [COPIES-1:0][1:0]          load_q;
  logic [1:0]                      place_valid_next;
  logic                            head_next;
  logic                            target;

  assign head = head_q[CONTROL];
  assign port_valid = place_valid[head];
  assign port_beat = place_beat[head];

  // A landed beat goes to the head when both places are empty, else to the other place.
  assign target = port_valid ? !head : head;

  always_comb begin
    place_valid_next = place_valid;
    head_next = head;
    if (!keep_other)
      place_valid_next[!head] = 1'b0;
    if (pop) begin
      place_valid_next[head] = 1'b0;
      head_next = !head;
    end
    if (landed_keep && !places_full)
      place_valid_next[target] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (mc_down)
      place_valid <= '0;
    else
      place_valid <= place_valid_next;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_head
    (* keep *)
    always_ff @(posedge clk) begin
      if (mc_down) begin
        head_q[copy] <= 1'b0;
        load_q[copy] <= '0;
      end else begin
        head_q[copy] <= head_next;
        load_q[copy] <= ~place_valid_next & {2{landed_next}};
      end
    end
  end

  for (genvar place = 0; place < 2; place++) begin : g_place
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      always_ff @(posedge clk) begin
        if (load_q[quarter][place])
          place_beat[place].data[64*quarter +: 64] <= landing_beat.data[64*quarter +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (load_q[CONTROL][place]) begin
        place_beat[place].last <= landing_beat.last;
        place_beat[place].write <= landing_beat.write;
        place_beat[place].tag <= landing_beat.tag;
        place_beat[place].addr <= landing_beat.addr;
        place_beat[place].mac <= landing_beat.mac;
      end
      if (mc_down) begin
        place_beat[place].write <= 1'b0;
        place_beat[place].last <= 1'b0;
      end
    end
  end

  assign dn_req_write = port_beat.write;
  assign dn_req_tag = port_beat.tag;
  assign dn_req_addr = port_beat.addr;
  assign dn_req_mac = port_beat.mac;
  assign dn_req_last = port_beat.last;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_data
    assign dn_req_data[64*quarter +: 64] = place_beat[head_q[quarter]].data[64*quarter +: 64];
  end

  // CUT AND DRAIN
  logic       pipeline_busy_next;
  logic [7:0] outstanding_q;                // reads accepted and not yet answered
  logic [7:0] outstanding_next;
  logic       response_end;

  assign pipeline_busy_next = place_valid_next[0] || place_valid_next[1] || landed_next || (second_wanted && !read_second);

  always_comb begin
    outstanding_next = outstanding_q;
    if (pop && !port_beat.write)
      outstanding_next = outstanding_next + 8'd1;
    if (response_end && outstanding_next != 8'd0)
      outstanding_next = outstanding_next - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (mc_down) begin
      cut_q <= 1'b0;
      drain_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      cut_q <= core_down || (cut_q && pipeline_busy_next);
      drain_q <= core_down || cut_q || (drain_q && outstanding_next != 8'd0);
      outstanding_q <= outstanding_next;
    end
  end

  // ACCEPTED LINES
  // The count is not cleared by rst_mc_n. The core side must learn every line accepted before it.
  logic [5:0] accepted_q;
  logic [5:0] accepted_next;

  always_comb begin
    accepted_next = accepted_q;
    if (core_down)
      accepted_next = '0;
    else if (pop && port_beat.last && !cutting)
      accepted_next = accepted_q + 6'd1;
  end

  always_ff @(posedge clk) begin
    accepted_q <= accepted_next;
    accepted_gray <= accepted_next ^ (accepted_next >> 1);
  end

  // RESPONSE FIFO WRITE END
  logic [5:0]     written_pointer;
  logic [5:0]     read_pointer_sync;
  logic           response_usable;
  logic [5:0]     reserve_q;                // lines given a slot, the one being received included
  logic [5:0]     reserve_next;
  logic           middle_q;                 // beat 0 of a response taken, beat 1 to come
  logic           middle_next;
  logic           line_drop_q;
  logic           ready_q;
  logic           ready_next;
  logic           take;
  logic           take_drop;
  logic [5:0]     used_next;

  response_beat_t held_beat;
  logic           held_valid;
  logic           held_drop;
  logic           held_second;
  logic [4:0]     held_line;

  mie_async_fifo_pointer u_response_pointer (
    .clk         (clk),
    .clear       (mc_down || core_down),
    .hold        (cutting || draining),
    .advance     (response_write && held_beat.last),
    .far_gray    (response_far_gray),
    .far_up      (response_far_up),
    .near_gray   (response_near_gray),
    .near_up     (response_near_up),
    .pointer     (written_pointer),
    .far_pointer (read_pointer_sync),
    .usable      (response_usable)
  );

  assign dn_rsp_ready = ready_q && reset_n;
  assign take = dn_rsp_valid && dn_rsp_ready;
  assign response_end = take && dn_rsp_last;
  assign take_drop = middle_q ? (line_drop_q || draining || !response_usable) : (draining || !response_usable);

  always_comb begin
    reserve_next = reserve_q;
    middle_next = middle_q;
    if (take) begin
      middle_next = !dn_rsp_last;
      if (!middle_q && !take_drop)
        reserve_next = reserve_q + 6'd1;
    end
    if (mc_down || core_down)
      reserve_next = '0;
  end

  // A first beat is taken only when a whole line slot is free. The second beat never waits.
  assign used_next = reserve_next - read_pointer_sync;
  assign ready_next = (core_down || cut_q || (drain_q && outstanding_next != 8'd0))
                      || (response_usable && (middle_next || !used_next[5]));

  always_ff @(posedge clk) begin
    if (mc_down) begin
      reserve_q <= '0;
      middle_q <= 1'b0;
      line_drop_q <= 1'b0;
      ready_q <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      reserve_q <= reserve_next;
      middle_q <= middle_next;
      ready_q <= ready_next;
      held_valid <= take;
      if (take)
        line_drop_q <= take_drop;
    end
    if (take) begin
      held_beat <= response_beat_t'({dn_rsp_last, dn_rsp_tag, dn_rsp_mac, dn_rsp_data});
      held_drop <= take_drop;
      held_second <= middle_q;
      held_line <= middle_q ? held_line : reserve_q[4:0];
    end
  end

  assign response_write = held_valid && !held_drop && !core_down;
  assign response_write_address = {held_line, held_second};
  assign response_write_data = {41'b0, held_beat};

endmodule
