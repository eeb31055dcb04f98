// Smoke bench of the top's own units around partition stand-ins.
`timescale 1ps/1ps
module top_tb;

  import top_tb_pkg::*;

  localparam int CORE_PS = 1000;
  localparam int RESPONSE_PS = 60000;       // channel model read latency
  localparam int RESET_PS = 20000;          // minimum reset length
  localparam logic [31:0] INITIAL_VERSION = 32'hFFFF_FFFF;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_mc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mc_n = 1'b0;
  int   mc_jitter_ps = 0;

  initial forever #(CORE_PS / 2) clk_core = !clk_core;

  initial begin
    #($urandom_range(0, 1249));
    forever #(625 + $urandom_range(0, 2 * mc_jitter_ps) - mc_jitter_ps) clk_mc = !clk_mc;
  end

  // DUT
  logic         up_req_valid = 1'b0;
  logic         up_req_ready;
  logic [1:0]   up_req_opcode;
  logic [7:0]   up_req_tag;
  logic [29:0]  up_req_addr;
  logic [255:0] up_req_data;
  logic         up_req_last;
  logic         up_rsp_valid;
  logic         up_rsp_ready = 1'b1;
  logic [1:0]   up_rsp_kind;
  logic [7:0]   up_rsp_tag;
  logic [1:0]   up_rsp_status;
  logic [255:0] up_rsp_data;
  logic         up_rsp_last;
  logic         dn_req_valid;
  logic         dn_req_ready;
  logic         dn_req_write;
  logic [7:0]   dn_req_tag;
  logic [29:0]  dn_req_addr;
  logic [255:0] dn_req_data;
  logic [13:0]  dn_req_mac;
  logic         dn_req_last;
  logic         dn_rsp_valid;
  logic         dn_rsp_ready;
  logic [7:0]   dn_rsp_tag;
  logic [255:0] dn_rsp_data;
  logic [13:0]  dn_rsp_mac;
  logic         dn_rsp_last;
  logic         sb_valid;
  logic [1:0]   sb_event;
  logic [29:0]  sb_addr;
  logic         sb_lost;
  logic [9:0]   scan_out;

  mie_top dut (
    .clk_core      (clk_core),
    .clk_mc        (clk_mc),
    .rst_core_n    (rst_core_n),
    .rst_mc_n      (rst_mc_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out),
    .up_req_valid  (up_req_valid),
    .up_req_ready  (up_req_ready),
    .up_req_opcode (up_req_opcode),
    .up_req_tag    (up_req_tag),
    .up_req_addr   (up_req_addr),
    .up_req_data   (up_req_data),
    .up_req_last   (up_req_last),
    .up_rsp_valid  (up_rsp_valid),
    .up_rsp_ready  (up_rsp_ready),
    .up_rsp_kind   (up_rsp_kind),
    .up_rsp_tag    (up_rsp_tag),
    .up_rsp_status (up_rsp_status),
    .up_rsp_data   (up_rsp_data),
    .up_rsp_last   (up_rsp_last),
    .dn_req_valid  (dn_req_valid),
    .dn_req_ready  (dn_req_ready),
    .dn_req_write  (dn_req_write),
    .dn_req_tag    (dn_req_tag),
    .dn_req_addr   (dn_req_addr),
    .dn_req_data   (dn_req_data),
    .dn_req_mac    (dn_req_mac),
    .dn_req_last   (dn_req_last),
    .dn_rsp_valid  (dn_rsp_valid),
    .dn_rsp_ready  (dn_rsp_ready),
    .dn_rsp_tag    (dn_rsp_tag),
    .dn_rsp_data   (dn_rsp_data),
    .dn_rsp_mac    (dn_rsp_mac),
    .dn_rsp_last   (dn_rsp_last),
    .sb_valid      (sb_valid),
    .sb_event      (sb_event),
    .sb_addr       (sb_addr),
    .sb_lost       (sb_lost)
  );

  // BOOKKEEPING
  int  errors = 0;
  int  completed = 0;
  int  issued = 0;
  int  up_ready_percent = 100;
  int  dn_ready_percent = 100;
  bit  issuing = 1'b0;
  int  max_outstanding = 24;
  int  config_percent_x10 = 0;
  int  address_lines = 64;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  typedef struct {
    bit         active;
    int         seq;
    bit [1:0]   opcode;
    bit [29:0]  addr;
    bit [3:0]   register_number;
    bit [511:0] expected;
    bit         known;
    bit         data_seen;
  } request_t;

  typedef struct {
    bit [1:0]   opcode;
    bit [7:0]   tag;
    bit [29:0]  addr;
    bit [255:0] data;
    bit         last;
  } beat_t;

  request_t   requests [256];
  int         slice_order [4][$];
  beat_t      beats[$];
  int         next_seq = 0;
  bit [31:0]  write_version = 32'h0000_0100;
  bit [511:0] model_line [bit [29:0]];
  bit         model_unknown [bit [29:0]];
  int         outstanding = 0;
  bit [7:0]   next_tag = 8'd0;

  // A wide conditional over an associative array reads as zero in this simulator version, hence the ifs.
  function automatic bit [511:0] expected_line(bit [29:0] addr);
    if (model_line.exists(addr))
      return model_line[addr];
    return line_pattern(INITIAL_VERSION, addr);
  endfunction

  // One request into the beat queue; the model follows upstream order.
  task automatic issue(input bit [1:0] opcode, input bit [29:0] addr, input bit [3:0] register_number);
    bit [7:0]   tag;
    bit [511:0] line;
    int         guard;
    guard = 0;
    while (requests[next_tag].active && guard < 256) begin
      next_tag++;
      guard++;
    end
    tag = next_tag;
    next_tag++;
    requests[tag].active = 1'b1;
    requests[tag].seq = next_seq++;
    requests[tag].opcode = opcode;
    requests[tag].addr = addr;
    requests[tag].register_number = register_number;
    requests[tag].data_seen = 1'b0;
    requests[tag].known = !model_unknown.exists(addr);
    requests[tag].expected = expected_line(addr);
    line = '0;
    if (opcode == 2'd1) begin
      write_version++;
      line = line_pattern(write_version, addr);
      model_line[addr] = line;
      if (model_unknown.exists(addr))
        model_unknown.delete(addr);
    end else if (opcode == 2'd2)
      line = register_number == 4'd1 ? range_pattern() : config_pattern(register_number);
    if (opcode <= 2'd1)
      slice_order[addr[1:0]].push_back(tag);
    beats.push_back('{opcode: opcode, tag: tag, addr: opcode >= 2'd2 ? 30'(register_number) : addr,
                      data: line[255:0], last: opcode == 2'd0 || opcode == 2'd3});
    if (opcode == 2'd1 || opcode == 2'd2)
      beats.push_back('{opcode: opcode, tag: tag, addr: addr, data: line[511:256], last: 1'b1});
    outstanding++;
    issued++;
  endtask

  task automatic issue_random();
    int pick;
    pick = $urandom_range(0, 999);
    if (pick < config_percent_x10) begin
      case ($urandom_range(0, 5))
        0: issue(2'd2, 30'd0, 4'd0);
        1: issue(2'd2, 30'd0, 4'd1);
        2: issue(2'd2, 30'd0, 4'd2);
        3: issue(2'd2, 30'd0, 4'd3);
        4: issue(2'd2, 30'd0, 4'($urandom_range(4, 15)));
        default: issue(2'd3, 30'd0, 4'd0);
      endcase
    end else
      issue($urandom_range(0, 1) == 1 ? 2'd1 : 2'd0, 30'($urandom_range(0, address_lines - 1)), 4'd0);
  endtask

  // UPSTREAM REQUEST DRIVER
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      up_req_valid <= 1'b0;
    end else begin
      if (up_req_valid && up_req_ready)
        void'(beats.pop_front());
      if (issuing && beats.size() == 0 && outstanding < max_outstanding && $urandom_range(0, 3) == 0)
        issue_random();
      if (beats.size() != 0 && (up_req_valid || $urandom_range(0, 3) != 0)) begin
        up_req_valid <= 1'b1;
        up_req_opcode <= beats[0].opcode;
        up_req_tag <= beats[0].tag;
        up_req_addr <= beats[0].addr;
        up_req_data <= beats[0].data;
        up_req_last <= beats[0].last;
      end else
        up_req_valid <= 1'b0;
    end
  end

  // UPSTREAM RESPONSE CHECKER
  int         line_tag = -1;
  bit         held_valid = 1'b0;
  logic [268:0] held_beat;

  task automatic check_order(input int tag);
    foreach (requests[other]) begin
      if (requests[other].active && requests[other].opcode >= 2'd2 && requests[other].seq < requests[tag].seq)
        fail($sformatf("response for tag %0d ahead of an older config", tag));
    end
  endtask

  task automatic finish(input int tag);
    requests[tag].active = 1'b0;
    outstanding--;
    completed++;
  endtask

  task automatic check_beat();
    int tag;
    int slice;
    tag = int'(up_rsp_tag);
    if (line_tag >= 0) begin
      if (up_rsp_kind != 2'd0 || tag != line_tag || !up_rsp_last)
        fail($sformatf("read data of tag %0d cut by another response", line_tag));
      else if (requests[tag].known && up_rsp_data != requests[tag].expected[511:256])
        fail($sformatf("read data beat 1 of tag %0d wrong", tag));
      requests[tag].data_seen = 1'b1;
      line_tag = -1;
      return;
    end
    if (!requests[tag].active) begin
      fail($sformatf("response kind %0d for idle tag %0d", up_rsp_kind, tag));
      return;
    end
    check_order(tag);
    slice = requests[tag].addr[1:0];
    case (up_rsp_kind)
      2'd0: begin
        if (requests[tag].opcode != 2'd0 || requests[tag].data_seen || up_rsp_last || up_rsp_status != 2'd0)
          fail($sformatf("unexpected read data for tag %0d", tag));
        else if (requests[tag].known && up_rsp_data != requests[tag].expected[255:0])
          fail($sformatf("read data beat 0 of tag %0d wrong", tag));
        line_tag = tag;
      end
      2'd1, 2'd2: begin
        if (requests[tag].opcode != (up_rsp_kind == 2'd1 ? 2'd0 : 2'd1) || up_rsp_status != 2'd0 || !up_rsp_last)
          fail($sformatf("unexpected response kind %0d for tag %0d", up_rsp_kind, tag));
        else if (up_rsp_kind == 2'd1 && !requests[tag].data_seen)
          fail($sformatf("read status of tag %0d before its data", tag));
        else if (slice_order[slice].size() == 0 || slice_order[slice][0] != tag)
          fail($sformatf("tag %0d answered out of order in slice %0d", tag, slice));
        else begin
          void'(slice_order[slice].pop_front());
          finish(tag);
        end
      end
      default: begin
        if (requests[tag].opcode < 2'd2)
          fail($sformatf("config done for tag %0d", tag));
        else begin
          if (up_rsp_status != ((requests[tag].opcode == 2'd2 && requests[tag].register_number <= 4'd3) ? 2'd0 : 2'd2))
            fail($sformatf("config done status %0d for tag %0d", up_rsp_status, tag));
          foreach (requests[other]) begin
            if (requests[other].active && other != tag && requests[other].seq < requests[tag].seq)
              fail($sformatf("config done of tag %0d ahead of older tag %0d", tag, other));
          end
          finish(tag);
        end
      end
    endcase
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
      line_tag = -1;
    end else begin
      if (held_valid && (!up_rsp_valid || held_beat != {up_rsp_kind, up_rsp_tag, up_rsp_status, up_rsp_data, up_rsp_last}))
        fail("up_rsp_ beat changed before it was accepted");
      if (up_rsp_valid && up_rsp_ready)
        check_beat();
      held_valid <= up_rsp_valid && !up_rsp_ready;
      held_beat <= {up_rsp_kind, up_rsp_tag, up_rsp_status, up_rsp_data, up_rsp_last};
      up_rsp_ready <= $urandom_range(0, 99) < up_ready_percent;
    end
  end

  // CHANNEL MODEL
  typedef struct {
    bit [7:0]  tag;
    bit [29:0] addr;
    longint    due;
  } pending_t;

  bit [511:0] channel_line [bit [29:0]];
  bit [27:0]  channel_mac [bit [29:0]];
  pending_t   pending[$];
  bit         partial = 1'b0;
  bit [7:0]   partial_tag;
  bit [29:0]  partial_addr;
  bit [255:0] partial_low;
  bit [13:0]  partial_mac;
  int         sending_beat = -1;
  bit [7:0]   sending_tag;
  bit [29:0]  sending_addr;
  bit         dn_held = 1'b0;
  logic [309:0] dn_held_beat;
  longint     last_response_time = 0;
  int         mc_reset_cycles = 0;
  int         core_reset_cycles = 0;
  bit [7:0]   stale_reads [$];              // reads held by the controller when rst_core_n fell
  int         stale_window = 0;             // clk_mc edges left before the channel side sees rst_core_n
  bit         stale_presented = 1'b0;       // a read on the port in that window, not yet taken
  bit [7:0]   stale_presented_tag;
  bit         core_pin_q = 1'b0;
  logic       channel_ready_q = 1'b0;
  logic       channel_valid_q = 1'b0;

  // The controller is held in reset by the pin itself, so it takes and offers nothing from the
  // moment the pin falls.
  assign dn_req_ready = channel_ready_q && rst_mc_n;
  assign dn_rsp_valid = channel_valid_q && rst_mc_n;

  function automatic bit [511:0] channel_read(bit [29:0] addr);
    if (channel_line.exists(addr))
      return channel_line[addr];
    return line_pattern(INITIAL_VERSION, addr);
  endfunction

  function automatic bit [27:0] channel_read_mac(bit [29:0] addr);
    if (channel_mac.exists(addr))
      return channel_mac[addr];
    return line_mac(line_pattern(INITIAL_VERSION, addr), addr);
  endfunction

  always @(posedge clk_mc) begin
    bit [511:0] line;
    int         pick;
    if (!rst_mc_n) begin
      mc_reset_cycles++;
      if (mc_reset_cycles >= 3 && (dn_req_valid || dn_rsp_ready))
        fail("dn_req_valid or dn_rsp_ready high in rst_mc_n");
      pending.delete();
      stale_reads.delete();
      stale_window = 0;
      stale_presented = 1'b0;
      partial = 1'b0;
      sending_beat = -1;
      channel_valid_q <= 1'b0;
      dn_held <= 1'b0;
    end else begin
      mc_reset_cycles = 0;

      // rst_core_n falling: the reads the controller holds must drain before any new read
      if (core_pin_q && !rst_core_n) begin
        stale_reads.delete();
        foreach (pending[index])
          stale_reads.push_back(pending[index].tag);
        if (sending_beat >= 0)
          stale_reads.push_back(sending_tag);
        stale_window = 3;
      end

      if (dn_held && (!dn_req_valid || dn_held_beat != {dn_req_write, dn_req_tag, dn_req_addr, dn_req_data, dn_req_mac, dn_req_last}))
        fail("dn_req_ beat changed before it was accepted");
      dn_held <= dn_req_valid && !dn_req_ready;
      if (stale_window != 0 && dn_req_valid && !dn_req_write && !dn_req_ready) begin
        stale_presented = 1'b1;
        stale_presented_tag = dn_req_tag;
      end
      dn_held_beat <= {dn_req_write, dn_req_tag, dn_req_addr, dn_req_data, dn_req_mac, dn_req_last};

      // REQUESTS
      if (dn_req_valid && dn_req_ready) begin
        if (partial) begin
          if (!dn_req_write || !dn_req_last || dn_req_tag != partial_tag || dn_req_addr != partial_addr)
            fail($sformatf("dn_req_ write burst to %h cut", partial_addr));
          else begin
            line = {dn_req_data, partial_low};
            if ({dn_req_mac, partial_mac} != line_mac(line, dn_req_addr))
              fail($sformatf("dn_req_ write to %h with a wrong MAC", dn_req_addr));
            if (channel_line.exists(dn_req_addr) && channel_line[dn_req_addr] == line)
              fail($sformatf("dn_req_ write to %h sent twice", dn_req_addr));
            channel_line[dn_req_addr] = line;
            channel_mac[dn_req_addr] = {dn_req_mac, partial_mac};
          end
          partial = 1'b0;
        end else if (dn_req_write) begin
          if (dn_req_last)
            fail("dn_req_ write of one beat");
          partial = 1'b1;
          partial_tag = dn_req_tag;
          partial_addr = dn_req_addr;
          partial_low = dn_req_data;
          partial_mac = dn_req_mac;
        end else begin
          if (!dn_req_last)
            fail("dn_req_ read without last");
          foreach (pending[index]) begin
            if (pending[index].tag == dn_req_tag)
              fail($sformatf("dn_req_ read tag %h sent twice", dn_req_tag));
          end
          if (sending_beat >= 0 && sending_tag == dn_req_tag)
            fail($sformatf("dn_req_ read tag %h sent twice", dn_req_tag));
          // A read taken before the channel side sees rst_core_n, or presented then, is of the old epoch.
          if (stale_window != 0 || (stale_presented && dn_req_tag == stale_presented_tag))
            stale_reads.push_back(dn_req_tag);
          else if (stale_reads.size() != 0)
            fail("new dn_req_ read before the responses of an earlier core epoch drained");
          pending.push_back('{tag: dn_req_tag, addr: dn_req_addr, due: $time + RESPONSE_PS});
        end
      end
      if (dn_req_valid && dn_req_ready)
        stale_presented = 1'b0;
      channel_ready_q <= $urandom_range(0, 99) < dn_ready_percent;
      if (stale_window != 0)
        stale_window--;

      // RESPONSES
      if (dn_rsp_valid && dn_rsp_ready) begin
        if (sending_beat == 1) begin
          sending_beat = -1;
          last_response_time = $time;
          foreach (stale_reads[index]) begin
            if (stale_reads[index] == sending_tag) begin
              stale_reads.delete(index);
              break;
            end
          end
        end else
          sending_beat = 1;
      end
      if (sending_beat < 0) begin
        pick = -1;
        foreach (pending[index]) begin
          if (pending[index].due <= $time && (pick < 0 || $urandom_range(0, 1) == 1))
            pick = index;
        end
        if (pick >= 0) begin
          sending_beat = 0;
          sending_tag = pending[pick].tag;
          sending_addr = pending[pick].addr;
          pending.delete(pick);
        end
      end
      if (sending_beat >= 0) begin
        line = channel_read(sending_addr);
        channel_valid_q <= 1'b1;
        dn_rsp_tag <= sending_tag;
        dn_rsp_data <= sending_beat == 1 ? line[511:256] : line[255:0];
        dn_rsp_mac <= sending_beat == 1 ? channel_read_mac(sending_addr)[27:14] : channel_read_mac(sending_addr)[13:0];
        dn_rsp_last <= sending_beat == 1;
      end else
        channel_valid_q <= 1'b0;
    end
    core_pin_q <= rst_core_n;
  end

  // CORE RESET WINDOW
  int init_cycles = 0;
  bit init_wait = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 3 && (up_req_ready || up_rsp_valid || sb_valid))
        fail("up_req_ready, up_rsp_valid or sb_valid high in rst_core_n");
      init_wait <= 1'b1;
      init_cycles <= 0;
    end else begin
      core_reset_cycles = 0;
      if (init_wait) begin
        if (!up_req_ready && (up_rsp_valid || sb_valid))
          fail("output valid before initialization ended");
        init_cycles <= init_cycles + 1;
        if (up_req_ready)
          init_wait <= 1'b0;
        if (init_cycles == 300)
          fail("initialization longer than 300 cycles");
      end
    end
  end

  // SIDE BAND
  int sideband_next [8];
  int sideband_events = 0;
  int sideband_lost = 0;

  always @(posedge clk_core) begin
    int source;
    int number;
    if (!rst_core_n) begin
      foreach (sideband_next[index])
        sideband_next[index] = 0;
    end else if (sb_valid) begin
      source = int'(sb_addr[29:27]);
      number = int'(sb_addr[26:0]);
      sideband_events++;
      if (number < sideband_next[source])
        fail($sformatf("side-band event %0d of source %0d repeated or reordered", number, source));
      else if (sb_lost != (number != sideband_next[source]))
        fail($sformatf("sb_lost %0d wrong on event %0d of source %0d", sb_lost, number, source));
      if (sb_lost)
        sideband_lost++;
      sideband_next[source] = number + 1;
    end
  end

  // LATENCY
  int latency_worst = 0;
  int latency_count = 0;

  always @(posedge clk_core) begin
    int cycles;
    if (rst_core_n && up_rsp_valid && up_rsp_ready && up_rsp_kind == 2'd0 && !up_rsp_last && last_response_time != 0) begin
      cycles = int'(($time - last_response_time + CORE_PS - 1) / CORE_PS);
      latency_count++;
      if (cycles > latency_worst)
        latency_worst = cycles;
    end
  end

  // SEQUENCES
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic lose_upstream();
    foreach (requests[tag]) begin
      if (requests[tag].active && requests[tag].opcode == 2'd1)
        model_unknown[requests[tag].addr] = 1'b1;
      requests[tag].active = 1'b0;
    end
    foreach (slice_order[slice])
      slice_order[slice].delete();
    beats.delete();
    outstanding = 0;
  endtask

  task automatic pulse_core_reset(input int length_ps);
    #($urandom_range(0, CORE_PS - 1));
    rst_core_n = 1'b0;
    lose_upstream();
    #(length_ps);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_mc_reset(input int length_ps);
    #($urandom_range(0, 1249));
    rst_mc_n = 1'b0;
    #(length_ps);
    rst_mc_n = 1'b1;
  endtask

  task automatic wait_quiet(input int limit);
    int count;
    count = 0;
    while ((outstanding != 0 || beats.size() != 0) && count < limit) begin
      core_cycles(1);
      count++;
    end
    if (outstanding != 0)
      fail($sformatf("%0d requests still outstanding", outstanding));
  endtask

  task automatic run_traffic(input int requests_to_issue);
    int start;
    start = issued;
    issuing = 1'b1;
    while (issued - start < requests_to_issue)
      core_cycles(1);
    issuing = 1'b0;
  endtask

  string test;
  int    seed;

  initial begin
    // The top sizes its read table by its own CB_DEPTH and forwards no entry beyond it.
    if (dut.u_slice0.CB_DEPTH != dut.CB_DEPTH)
      fail($sformatf("stand-in slice depth %0d against the top's %0d", dut.u_slice0.CB_DEPTH, dut.CB_DEPTH));
    if (!$value$plusargs("test=%s", test))
      test = "traffic";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (requests[tag])
      requests[tag].active = 1'b0;
    #(RESET_PS);
    rst_mc_n = 1'b1;
    #($urandom_range(0, 3000));
    rst_core_n = 1'b1;
    core_cycles(40);

    case (test)
      "traffic": begin
        up_ready_percent = 70;
        dn_ready_percent = 60;
        config_percent_x10 = 8;
        mc_jitter_ps = 40;
        run_traffic(4000);
        wait_quiet(20000);
      end
      "latency": begin
        address_lines = 256;
        repeat (150) begin
          issue(2'd0, 30'($urandom_range(0, 255)), 4'd0);
          wait_quiet(2000);
          core_cycles($urandom_range(0, 7));
        end
        $display("FIGURE data_latency_cycles %0d", latency_worst);
        if (latency_worst > 12)
          fail($sformatf("data latency %0d cycles", latency_worst));
      end
      "core_reset": begin
        up_ready_percent = 80;
        dn_ready_percent = 70;
        config_percent_x10 = 5;
        mc_jitter_ps = 40;
        repeat (6) begin
          issuing = 1'b1;
          core_cycles($urandom_range(200, 1500));
          pulse_core_reset(RESET_PS + $urandom_range(0, 5000));
        end
        run_traffic(500);
        wait_quiet(20000);
      end
      "mc_reset": begin
        up_ready_percent = 80;
        dn_ready_percent = 70;
        config_percent_x10 = 5;
        mc_jitter_ps = 40;
        repeat (6) begin
          issuing = 1'b1;
          core_cycles($urandom_range(200, 1500));
          pulse_mc_reset(RESET_PS + $urandom_range(0, 5000));
        end
        run_traffic(500);
        wait_quiet(20000);
      end
      "both_resets": begin
        up_ready_percent = 80;
        dn_ready_percent = 70;
        mc_jitter_ps = 40;
        repeat (6) begin
          issuing = 1'b1;
          core_cycles($urandom_range(200, 1500));
          fork
            pulse_core_reset(RESET_PS + $urandom_range(0, 8000));
            begin
              #($urandom_range(0, 15000));
              pulse_mc_reset(RESET_PS + $urandom_range(0, 8000));
            end
          join
        end
        run_traffic(500);
        wait_quiet(20000);
      end
      "core_reset_sweep", "mc_reset_sweep": begin
        mc_jitter_ps = 40;
        up_ready_percent = 70;
        dn_ready_percent = 50;
        for (int offset = 0; offset < 100; offset++) begin
          issue(2'd1, 30'($urandom_range(0, 63)), 4'd0);
          issue(2'd0, 30'($urandom_range(0, 63)), 4'd0);
          issue(2'd1, 30'($urandom_range(0, 63)), 4'd0);
          core_cycles(offset);
          if (test == "core_reset_sweep")
            pulse_core_reset(RESET_PS);
          else
            pulse_mc_reset(RESET_PS);
          issue(2'd0, 30'($urandom_range(0, 63)), 4'd0);
          wait_quiet(3000);
        end
      end
      "sideband": begin
        mc_jitter_ps = 40;
        run_traffic(300);
        core_cycles(20000);
        pulse_core_reset(RESET_PS);
        core_cycles(5000);
        wait_quiet(20000);
        if (sideband_lost == 0)
          fail("no side-band event was dropped");
        $display("side band: %0d events, %0d with sb_lost", sideband_events, sideband_lost);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(200);
    $display("%s: %0d requests issued, %0d completed", test, issued, completed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
