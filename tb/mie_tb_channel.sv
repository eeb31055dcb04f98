module mie_tb_channel (
  input  logic         clk_mc,
  input  logic         rst_mc_n,
  input  logic         rst_core_n,
  input  logic         dn_req_valid,
  output logic         dn_req_ready,
  input  logic         dn_req_write,
  input  logic [7:0]   dn_req_tag,
  input  logic [29:0]  dn_req_addr,
  input  logic [255:0] dn_req_data,
  input  logic [13:0]  dn_req_mac,
  input  logic         dn_req_last,
  output logic         dn_rsp_valid,
  input  logic         dn_rsp_ready,
  output logic [7:0]   dn_rsp_tag,
  output logic [255:0] dn_rsp_data,
  output logic [13:0]  dn_rsp_mac,
  output logic         dn_rsp_last
);

  import mie_tb_pkg::*;

  localparam realtime CORE_RESET_REACH = 10ns;   // a core reset reaches the channel side within 8 clk_mc cycles
  localparam int RESPONSE_STALL_LIMIT = 400;
  localparam int TAG_LIMIT = 128;

  typedef struct {
    logic [7:0] tag;
    address_t address;
    line_t data;
    logic [27:0] mac;
    realtime due;
    bit before_core_reset;
  } read_t;

  read_t reads [$];
  int reads_by_address [address_t];
  bit tag_busy [256];
  int reads_before_core_reset;

  // WRITE IN PROGRESS
  bit write_open;
  // The controller takes and offers no beat while rst_mc_n is low
  logic ready_reg;
  logic response_valid_reg;

  assign dn_req_ready = ready_reg & rst_mc_n;
  assign dn_rsp_valid = response_valid_reg & rst_mc_n;

  logic [7:0] write_tag;
  address_t write_address;
  logic [255:0] write_low;
  logic [13:0] write_mac_low;

  // RESPONSE IN PROGRESS
  bit sending;
  read_t response;
  int beat;
  int gap_left;

  bit presented;
  realtime presented_time;
  realtime core_reset_time;
  int stall_left;
  int response_stall;
  int reset_edges;
  int write_open_cycles;
  bit armed;

  initial begin
    ready_reg = 1'b0;
    response_valid_reg = 1'b0;
    dn_rsp_tag = '0;
    dn_rsp_data = '0;
    dn_rsp_mac = '0;
    dn_rsp_last = 1'b0;
    reads_before_core_reset = 0;
    write_open = 0;
    write_tag = '0;
    write_address = '0;
    write_low = '0;
    write_mac_low = '0;
    sending = 0;
    beat = 0;
    gap_left = 0;
    presented = 0;
    presented_time = 0;
    core_reset_time = -1;
    stall_left = 0;
    response_stall = 0;
    reset_edges = 0;
    write_open_cycles = 0;
    armed = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 0;
    end
  end

  function automatic bit is_tree(input address_t address);
    return model.in_any_tree(address);
  endfunction

  function automatic void forget_read(input read_t read);
    tag_busy[read.tag] = 0;
    if (reads_by_address.exists(read.address)) begin
      reads_by_address[read.address]--;
      if (reads_by_address[read.address] <= 0) begin
        reads_by_address.delete(read.address);
      end
    end
    if (read.before_core_reset && reads_before_core_reset > 0) begin
      reads_before_core_reset--;
    end
    channel_reads_outstanding--;
  endfunction

  function automatic void check_line_free(input address_t address, input string what);
    if (reads_by_address.exists(address)) begin
      fail($sformatf("downstream %s of %h sent while a read of that line is unanswered", what, address));
    end
  endfunction

  // A core reset marks every read already taken, and the mc side must drop their responses
  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    foreach (reads[i]) begin
      if (!reads[i].before_core_reset) begin
        reads[i].before_core_reset = 1;
        reads_before_core_reset++;
      end
    end
    if (sending && !response.before_core_reset) begin
      response.before_core_reset = 1;
      reads_before_core_reset++;
    end
  end

  function automatic void take_beat();
    read_t read;
    line_t line;
    logic [27:0] mac;

    if (write_open) begin
      if (!dn_req_write || !dn_req_last || dn_req_addr != write_address || dn_req_tag != write_tag) begin
        fail($sformatf("write burst to %h cut by another beat (write %0d, last %0d, address %h)", write_address,
                       dn_req_write, dn_req_last, dn_req_addr));
        write_open = 0;
        return;
      end
      line = {dn_req_data, write_low};
      mac = {dn_req_mac, write_mac_low};
      model.dram_data[write_address] = line;
      model.dram_mac[write_address] = mac;
      write_open = 0;
      last_write_end_time = $realtime;
      model.downstream_write(write_address, line, mac);
      return;
    end

    if (dn_req_write) begin
      if (dn_req_last) begin
        fail($sformatf("downstream write to %h of one beat", dn_req_addr));
        return;
      end
      check_line_free(dn_req_addr, "write");
      trace(dn_req_addr, "downstream write beat 0");
      write_open = 1;
      write_tag = dn_req_tag;
      write_address = dn_req_addr;
      write_low = dn_req_data;
      write_mac_low = dn_req_mac;
      last_write_beat0_time = $realtime;
      stall_left = channel_write_stall;
      return;
    end

    if (!dn_req_last) begin
      fail($sformatf("downstream read of %h without last", dn_req_addr));
    end
    if (tag_busy[dn_req_tag]) begin
      fail($sformatf("downstream read of %h reuses engine tag %0d before its response", dn_req_addr, dn_req_tag));
    end
    if (channel_reads_outstanding >= TAG_LIMIT) begin
      fail("more than 128 downstream reads outstanding");
    end
    check_line_free(dn_req_addr, "read");
    if (reads_before_core_reset > 0 && presented_time >= core_reset_time + CORE_RESET_REACH) begin
      fail($sformatf("downstream read of %h sent before the responses to reads issued ahead of the core reset came back",
                     dn_req_addr));
    end
    model.downstream_read(dn_req_addr);
    trace(dn_req_addr, $sformatf("downstream read tag %0d data %h", dn_req_tag, model.dram_line(dn_req_addr)));

    read.tag = dn_req_tag;
    read.address = dn_req_addr;
    read.data = model.dram_line(dn_req_addr);
    read.mac = model.dram_line_mac(dn_req_addr);
    read.due = $realtime + channel_read_latency + (is_tree(dn_req_addr) ? channel_tree_delay : 0);
    read.before_core_reset = core_reset_time >= 0 && $realtime > core_reset_time &&
                             presented_time < core_reset_time + CORE_RESET_REACH;
    if (read.before_core_reset) begin
      reads_before_core_reset++;
    end
    reads.push_back(read);
    tag_busy[dn_req_tag] = 1;
    if (reads_by_address.exists(dn_req_addr)) begin
      reads_by_address[dn_req_addr]++;
    end else begin
      reads_by_address[dn_req_addr] = 1;
    end
    channel_reads_outstanding++;
    last_read_accept_time = $realtime;
    last_read_address = dn_req_addr;
  endfunction

  function automatic int random_gap();
    int gap;
    gap = 0;
    while (channel_gap_percent > 0 && $urandom_range(99) < channel_gap_percent && gap < 6) begin
      gap++;
    end
    return gap;
  endfunction

  function automatic bit pick_response();
    int due [$];
    int choice;
    foreach (reads[i]) begin
      if (reads[i].due <= $realtime) begin
        due.push_back(i);
        if (!channel_reorder) begin
          break;
        end
      end
    end
    if (due.size() == 0) begin
      return 0;
    end
    choice = channel_reorder ? due[$urandom_range(due.size() - 1)] : due[0];
    response = reads[choice];
    reads.delete(choice);
    return 1;
  endfunction

  always @(posedge clk_mc) begin
    bit accepted;
    bit holding;
    bit ready;
    bit tree_write;

    if (!rst_mc_n) begin
      reset_edges++;
      if (reset_edges >= MC_RESET_GRACE) begin
        armed = 1;
      end
      // The controller resets with the channel side, so accepted reads are forgotten and writes kept
      reads.delete();
      reads_by_address.delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_busy[tag] = 0;
      end
      reads_before_core_reset = 0;
      channel_reads_outstanding = 0;
      channel_tree_write_waiting = 0;
      write_open = 0;
      sending = 0;
      presented = 0;
      stall_left = 0;
      response_stall = 0;
      response_valid_reg <= 1'b0;
      dn_rsp_last <= 1'b0;
      ready_reg <= $urandom_range(99) < channel_ready_percent;
    end else if (armed) begin
      reset_edges = 0;

      // REQUESTS
      accepted = dn_req_valid && dn_req_ready;
      if (dn_req_valid && !presented) begin
        presented = 1;
        presented_time = $realtime;
      end
      if (accepted) begin
        take_beat();
        presented = 0;
      end
      write_open_cycles = write_open ? write_open_cycles + 1 : 0;
      if (write_open_cycles == 64) begin
        fail($sformatf("write burst to %h left open for 64 cycles after its first beat", write_address));
      end

      // RESPONSES
      holding = 0;
      if (dn_rsp_valid && dn_rsp_ready) begin
        response_stall = 0;
        if (beat == 1) begin
          model.response_end_time[response.address] = $realtime;
          forget_read(response);
          sending = 0;
        end else begin
          beat = 1;
          gap_left = channel_beat_gap + random_gap();
        end
      end else if (dn_rsp_valid) begin
        holding = 1;
        response_stall++;
        if (response_stall == RESPONSE_STALL_LIMIT) begin
          fail($sformatf("dn_rsp_ready low for %0d cycles", RESPONSE_STALL_LIMIT));
        end
      end

      if (!sending && pick_response()) begin
        sending = 1;
        beat = 0;
        gap_left = random_gap();
        last_response_start_time = $realtime;
      end

      if (!holding) begin
        if (sending && gap_left == 0) begin
          response_valid_reg <= 1'b1;
          dn_rsp_tag <= response.tag;
          dn_rsp_data <= response.data[256*beat +: 256];
          dn_rsp_mac <= response.mac[14*beat +: 14];
          dn_rsp_last <= beat == 1;
        end else begin
          if (gap_left > 0) begin
            gap_left--;
          end
          response_valid_reg <= 1'b0;
          dn_rsp_last <= 1'b0;
        end
      end

      // READY
      tree_write = dn_req_valid && !accepted && dn_req_write && !write_open && is_tree(dn_req_addr);
      channel_tree_write_waiting = channel_hold_tree_writes && tree_write;
      if (stall_left > 0) begin
        stall_left--;
        ready = 0;
      end else if (channel_hold_tree_writes) begin
        ready = dn_req_valid && !accepted && !tree_write;
      end else begin
        ready = $urandom_range(99) < channel_ready_percent;
      end
      ready_reg <= ready;
    end
  end

endmodule
