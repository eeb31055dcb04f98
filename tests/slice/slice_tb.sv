// Unit testbench of one slice against small models of the top, the channel and the node cache.
`timescale 1ns / 1ps
module slice_tb;

  localparam int READ_LATENCY = 70;        // dn line accepted to first DATA beat
  localparam int RATE_WINDOW = 14000;
  localparam int STATUS_SHARE = 48;        // slice share of the status bound, port to port

  localparam logic [2:0] MESSAGE_REQUEST = 3'd0;
  localparam logic [2:0] MESSAGE_DATA = 3'd1;
  localparam logic [2:0] MESSAGE_NODE = 3'd2;
  localparam logic [2:0] MESSAGE_JOB = 3'd3;
  localparam logic [2:0] MESSAGE_CONFIG = 3'd4;

  localparam logic [3:0][31:0] IV = {32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667};
  localparam int SCHEDULE [16] = '{2, 6, 3, 10, 7, 0, 4, 13, 1, 11, 12, 5, 9, 14, 15, 8};

  // REFERENCE MAC
  function automatic logic [31:0] rotate_right(input logic [31:0] word, input int count);
    return (word >> count) | (word << (32 - count));
  endfunction

  function automatic logic [127:0] g_function(input logic [31:0] a_in, input logic [31:0] b_in, input logic [31:0] c_in, input logic [31:0] d_in, input logic [31:0] x, input logic [31:0] y);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    a = a_in + b_in + x;
    d = rotate_right(d_in ^ a, 16);
    c = c_in + d;
    b = rotate_right(b_in ^ c, 12);
    a = a + b + y;
    d = rotate_right(d ^ a, 8);
    c = c + d;
    b = rotate_right(b ^ c, 7);
    return {a, b, c, d};
  endfunction

  function automatic logic [27:0] reference_mac(input logic [255:0] key_value, input logic [511:0] line, input logic [63:0] counter, input logic [29:0] address, input logic [2:0] level);
    logic [31:0] v [16];
    logic [31:0] m [16];
    logic [31:0] next [16];
    for (int index = 0; index < 8; index++) begin
      v[index] = key_value[32*index +: 32];
    end
    for (int index = 0; index < 4; index++) begin
      v[8+index] = IV[index];
    end
    v[12] = counter[31:0];
    v[13] = counter[63:32];
    v[14] = {2'b00, address};
    v[15] = {29'd0, level};
    for (int index = 0; index < 16; index++) begin
      m[index] = line[32*index +: 32];
    end
    for (int round = 0; round < 7; round++) begin
      {v[0], v[4], v[8], v[12]} = g_function(v[0], v[4], v[8], v[12], m[0], m[1]);
      {v[1], v[5], v[9], v[13]} = g_function(v[1], v[5], v[9], v[13], m[2], m[3]);
      {v[2], v[6], v[10], v[14]} = g_function(v[2], v[6], v[10], v[14], m[4], m[5]);
      {v[3], v[7], v[11], v[15]} = g_function(v[3], v[7], v[11], v[15], m[6], m[7]);
      {v[0], v[5], v[10], v[15]} = g_function(v[0], v[5], v[10], v[15], m[8], m[9]);
      {v[1], v[6], v[11], v[12]} = g_function(v[1], v[6], v[11], v[12], m[10], m[11]);
      {v[2], v[7], v[8], v[13]} = g_function(v[2], v[7], v[8], v[13], m[12], m[13]);
      {v[3], v[4], v[9], v[14]} = g_function(v[3], v[4], v[9], v[14], m[14], m[15]);
      for (int index = 0; index < 16; index++) begin
        next[index] = m[SCHEDULE[index]];
      end
      m = next;
    end
    return v[0][27:0] ^ v[8][27:0];
  endfunction

  // DEVICE UNDER TEST
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   slice_id = 2'd1;
  logic         in_valid = 1'b0;
  logic [2:0]   in_kind = '0;
  logic         in_write = 1'b0;
  logic [7:0]   in_tag = '0;
  logic [29:0]  in_addr = '0;
  logic [63:0]  in_aux = '0;
  logic [2:0]   in_level = '0;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic         req_credit;
  logic         job_credit;
  logic         dn_valid;
  logic         dn_ready = 1'b1;
  logic         dn_write;
  logic [7:0]   dn_tag;
  logic [29:0]  dn_addr;
  logic [27:0]  dn_mac;
  logic [127:0] dn_data;
  logic         dn_last;
  logic         dn_forward;
  logic [7:0]   dn_up_tag;
  logic         dn_accept = 1'b0;
  logic         mc_restart = 1'b0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [1:0]   rsp_kind;
  logic [7:0]   rsp_tag;
  logic [1:0]   rsp_status;
  logic         node_valid;
  logic         node_ready = 1'b1;
  logic [1:0]   node_op;
  logic [19:0]  node_index;
  logic [7:0]   node_tag;
  logic         job_done;
  logic [7:0]   job_id;
  logic [27:0]  job_mac;
  logic         event_valid;
  logic         event_ready = 1'b1;
  logic [1:0]   event_kind;
  logic [29:0]  event_addr;
  logic         idle;
  logic [1:0]   scan_out;

  mie_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .slice_id   (slice_id),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_write   (in_write),
    .in_tag     (in_tag),
    .in_addr    (in_addr),
    .in_aux     (in_aux),
    .in_level   (in_level),
    .in_data    (in_data),
    .in_last    (in_last),
    .req_credit (req_credit),
    .job_credit (job_credit),
    .dn_valid   (dn_valid),
    .dn_ready   (dn_ready),
    .dn_write   (dn_write),
    .dn_tag     (dn_tag),
    .dn_addr    (dn_addr),
    .dn_mac     (dn_mac),
    .dn_data    (dn_data),
    .dn_last    (dn_last),
    .dn_forward (dn_forward),
    .dn_up_tag  (dn_up_tag),
    .dn_accept  (dn_accept),
    .mc_restart (mc_restart),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_kind   (rsp_kind),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .node_valid (node_valid),
    .node_ready (node_ready),
    .node_op    (node_op),
    .node_index (node_index),
    .node_tag   (node_tag),
    .job_done   (job_done),
    .job_id     (job_id),
    .job_mac    (job_mac),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_kind (event_kind),
    .event_addr (event_addr),
    .idle       (idle)
  );

  always #0.5 clk = ~clk;

  // CHECKS
  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;
  int     failures_shown = 20;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= failures_shown)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // CONFIGURATION MODEL
  logic [255:0] key_model = '0;
  bit           key_loaded_model = 1'b0;
  logic [1:0]   region_model = '0;
  logic [28:0]  size_model = '0;
  logic [6:0]   tree_base_model = '0;

  function automatic bit is_protected(input logic [29:0] address);
    return key_loaded_model && address[29:28] == region_model && {1'b0, address[27:0]} < size_model;
  endfunction

  function automatic logic [29:0] leaf_address(input logic [19:0] index);
    return {tree_base_model, 1'b0, index, slice_id};
  endfunction

  // MEMORY MODEL
  logic [511:0] memory_data [logic [29:0]];
  logic [27:0]  memory_mac [logic [29:0]];

  function automatic logic [511:0] initial_line(input logic [29:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = {address[15:0], 16'(word)} ^ 32'h5A5A_0000 ^ {address[29:16], 18'd0};
    end
    return line;
  endfunction

  function automatic logic [511:0] memory_read(input logic [29:0] address);
    if (memory_data.exists(address))
      return memory_data[address];
    return initial_line(address);
  endfunction

  function automatic logic [27:0] memory_read_mac(input logic [29:0] address);
    if (memory_mac.exists(address))
      return memory_mac[address];
    return '0;
  endfunction

  // COUNTER MODEL
  // Counters follow the writes in arrival order, with the rebase and re-sign rules.
  logic [63:0] model_base [logic [19:0]];
  logic [6:0]  model_delta [logic [25:0]];
  logic [63:0] parent_counter [logic [19:0]];
  logic [63:0] parent_granted [logic [19:0]];
  bit          parent_fails [logic [19:0]];
  int          rebase_fail_expected = 0;
  int          resign_expected = 0;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  counter;
    bit           optional;
  } expected_write_t;

  expected_write_t expected_writes [logic [29:0]][$];
  logic [511:0]    latest_data [logic [29:0]];
  bit              resign_skip [logic [29:0]];

  function automatic logic [511:0] latest(input logic [29:0] address);
    if (latest_data.exists(address))
      return latest_data[address];
    return memory_read(address);
  endfunction

  function automatic logic [6:0] delta_of(input logic [19:0] leaf, input logic [5:0] index);
    if (model_delta.exists({leaf, index}))
      return model_delta[{leaf, index}];
    return '0;
  endfunction

  function automatic logic [63:0] base_of(input logic [19:0] leaf);
    if (model_base.exists(leaf))
      return model_base[leaf];
    return '0;
  endfunction

  function automatic logic [63:0] counter_of(input logic [29:0] address);
    return base_of(address[27:8]) + 64'(delta_of(address[27:8], address[7:2]));
  endfunction

  function automatic void model_write(input logic [29:0] address, input logic [511:0] data);
    logic [19:0]  leaf;
    logic [5:0]   index;
    logic [6:0]   low;
    logic [6:0]   high;
    logic [63:0]  new_base;
    logic [29:0]  sibling;
    expected_write_t entry;
    leaf = address[27:8];
    index = address[7:2];
    if (delta_of(leaf, index) == 7'd127) begin
      low = 7'd127;
      high = 7'd0;
      for (int k = 0; k < 64; k++) begin
        if (delta_of(leaf, 6'(k)) < low)
          low = delta_of(leaf, 6'(k));
        if (delta_of(leaf, 6'(k)) > high)
          high = delta_of(leaf, 6'(k));
      end
      if (low != 0) begin
        model_base[leaf] = base_of(leaf) + 64'(low);
        for (int k = 0; k < 64; k++) begin
          model_delta[{leaf, 6'(k)}] = delta_of(leaf, 6'(k)) - low;
        end
      end else begin
        new_base = base_of(leaf) + 64'(high) + 64'd1;
        rebase_fail_expected++;
        for (int k = 0; k < 64; k++) begin
          sibling = {address[29:8], 6'(k), address[1:0]};
          if (!is_protected(sibling))
            continue;
          entry.data = latest(sibling);
          entry.counter = new_base;
          entry.optional = resign_skip.exists(sibling);
          expected_writes[sibling].push_back(entry);
          resign_expected++;
          model_delta[{leaf, 6'(k)}] = '0;
        end
        model_base[leaf] = new_base;
      end
    end
    model_delta[{leaf, index}] = delta_of(leaf, index) + 7'd1;
    entry.data = data;
    entry.counter = counter_of(address);
    entry.optional = 1'b0;
    expected_writes[address].push_back(entry);
    latest_data[address] = data;
  endfunction

  // HOME AGENT
  typedef struct {
    logic [2:0]   kind;
    logic         write;
    logic [7:0]   tag;
    logic [29:0]  addr;
    logic [63:0]  aux;
    logic [2:0]   level;
    logic [511:0] data;
    int           beats;
  } message_t;

  typedef struct {
    logic [1:0] kind;
    logic [7:0] tag;
    logic [1:0] status;
  } expected_response_t;

  message_t            request_queue [$];
  message_t            data_queue [$];
  message_t            node_queue [$];
  message_t            job_queue [$];
  message_t            config_queue [$];
  expected_response_t  expected_responses [$];
  logic [511:0]        expected_read [int];
  bit                  read_checked [int];
  int                  outstanding = 0;
  int                  credits = 2;
  int                  job_credits = 1;
  logic [7:0]          next_tag = '0;
  int                  responses = 0;
  int                  reads_done = 0;
  int                  writes_done = 0;
  bit                  tag_busy [int];

  typedef struct {
    bit           write;
    logic [29:0]  address;
    logic [511:0] data;
    logic [1:0]   status;
  } command_t;

  command_t commands [$];

  // Tests only queue commands, so the model code below has one call site.
  task automatic issue(input bit write, input logic [29:0] address, input logic [511:0] data, input logic [1:0] status);
    command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.status = status;
    commands.push_back(command);
  endtask

  function automatic void process_command(input command_t command);
    message_t           message;
    expected_response_t response;
    while (tag_busy.exists(int'(next_tag)))
      next_tag++;
    message.kind = MESSAGE_REQUEST;
    message.write = command.write;
    message.tag = next_tag;
    message.addr = command.address;
    message.aux = '0;
    message.level = '0;
    message.data = command.data;
    message.beats = command.write ? 2 : 1;
    request_queue.push_back(message);
    tag_busy[int'(next_tag)] = 1'b1;
    response.kind = command.write ? 2'd2 : 2'd1;
    response.tag = next_tag;
    response.status = command.status;
    expected_responses.push_back(response);
    outstanding++;
    if (command.write) begin
      if (is_protected(command.address) && command.status == 2'd0)
        model_write(command.address, command.data);
      else if (!is_protected(command.address))
        latest_data[command.address] = command.data;
    end else begin
      expected_read[int'(next_tag)] = latest(command.address);
      read_checked[int'(next_tag)] = 1'b0;
    end
    next_tag++;
  endfunction

  task automatic issue_job(input logic [7:0] id, input logic [511:0] line, input logic [63:0] counter, input logic [29:0] address, input logic [2:0] level);
    message_t message;
    message.kind = MESSAGE_JOB;
    message.write = 1'b0;
    message.tag = id;
    message.addr = address;
    message.aux = counter;
    message.level = level;
    message.data = line;
    message.beats = 2;
    job_queue.push_back(message);
  endtask

  task automatic configure(input logic [3:0] register_number, input logic [511:0] data);
    message_t message;
    message.kind = MESSAGE_CONFIG;
    message.write = 1'b0;
    message.tag = '0;
    message.addr = {26'd0, register_number};
    message.aux = '0;
    message.level = '0;
    message.data = data;
    message.beats = 2;
    config_queue.push_back(message);
    if (register_number == 4'd0) begin
      key_model = data[255:0];
      key_loaded_model = 1'b1;
    end
    if (register_number == 4'd1) begin
      region_model = data[1:0];
      size_model = data[60:32];
      tree_base_model = data[102:96];
    end
  endtask

  // JOB MODEL
  logic [27:0] job_expected [int];
  int          jobs_done = 0;

  // INPUT BUS
  message_t current;
  int       current_beat = 0;
  bit       sending = 1'b0;

  function automatic bit pick(output message_t message);
    if (data_queue.size() > 0) begin
      message = data_queue.pop_front();
      return 1'b1;
    end
    if (node_queue.size() > 0) begin
      message = node_queue.pop_front();
      return 1'b1;
    end
    if (config_queue.size() > 0 && idle && !sending) begin
      message = config_queue.pop_front();
      return 1'b1;
    end
    if (config_queue.size() > 0)
      return 1'b0;
    if (job_queue.size() > 0 && job_credits > 0) begin
      message = job_queue.pop_front();
      job_credits--;
      job_expected[int'(message.tag)] = reference_mac(key_model, message.data, message.aux, message.addr, message.level);
      return 1'b1;
    end
    if (request_queue.size() > 0 && credits > 0) begin
      message = request_queue.pop_front();
      credits--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // CHANNEL MODEL
  typedef struct {
    bit           write;
    logic [7:0]   tag;
    logic [29:0]  addr;
    logic [511:0] data;
    logic [27:0]  mac;
    bit           forward;
    logic [7:0]   up_tag;
    longint       due;
  } line_t;

  line_t        sent_lines [$];          // sent, accept pulse pending
  line_t        reads_in_flight [$];     // accepted, DATA pending
  line_t        building;
  int           quarters = 0;
  longint       last_accept_due = 0;
  int           accept_delay = 3;
  bit           dn_ready_random = 1'b0;
  bit           rsp_ready_random = 1'b0;
  bit           node_ready_random = 1'b0;
  int           lines_written = 0;
  int           mc_down = 0;             // cycles left of a channel reset
  bit           mc_reset_request = 1'b0;
  int           mc_resets = 0;
  bit           corrupt_mac = 1'b0;      // flip a MAC bit on every read answer

  // dn_valid must hold its beat until accepted
  logic         dn_was_waiting = 1'b0;
  logic [127:0] dn_held_data;
  logic [29:0]  dn_held_addr;
  logic         dn_burst_open = 1'b0;

  // LATENCY PROBE
  longint data_last_cycle [int];      // by upstream tag
  int     data_up_tag [int];          // by engine tag
  int     status_latency_worst = 0;
  int     status_latency_samples = 0;
  bit     measure_latency = 1'b0;

  // EVENTS
  int     event_counts [4];
  int     tree_fail_count [logic [29:0]];
  longint tree_fail_cycle [logic [29:0]];   // first tree_fail of each line
  longint data_cycle [logic [29:0]];        // first DATA of each line, last beat

  // TRAFFIC WATCH
  bit dn_forbidden [logic [29:0]];    // lines that must not be read or written downstream
  bit dn_write_forbidden [logic [29:0]];
  bit dn_resign_forbidden [logic [29:0]];   // lines read downstream only for an upstream read
  int tree_traffic = 0;               // node requests and tree lines sent downstream
  int tree_reads [logic [29:0]];
  int forbidden_sent = 0;

  // NODE MODEL
  typedef struct {
    logic [1:0]  op;
    logic [19:0] index;
    logic [7:0]  tag;
    longint      due;
  } node_request_t;

  node_request_t node_requests [$];
  int            node_outstanding = 0;
  int            node_latency = 6;

  // TOP MODEL, one step per clock
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      credits = 2;
      job_credits = 1;
    end else begin
      // home agent
      while (commands.size() > 0 && outstanding < 200)
        process_command(commands.pop_front());

      // credits
      if (req_credit)
        credits++;
      if (job_credit)
        job_credits++;
      check(credits <= 2, "more than two request credits");
      check(job_credits <= 1, "more than one JOB credit");

      // responses
      if (rsp_valid && rsp_ready) begin
        expected_response_t expected;
        responses++;
        if (expected_responses.size() == 0) begin
          check(1'b0, $sformatf("response tag %0d with none expected", rsp_tag));
        end else begin
          expected = expected_responses.pop_front();
          check(rsp_kind == expected.kind && rsp_tag == expected.tag,
                $sformatf("response kind %0d tag %0d, expected kind %0d tag %0d", rsp_kind, rsp_tag, expected.kind, expected.tag));
          check(rsp_status == expected.status, $sformatf("tag %0d status %0d, expected %0d", rsp_tag, rsp_status, expected.status));
          if (rsp_kind == 2'd1) begin
            reads_done++;
            check(read_checked.exists(int'(rsp_tag)) && read_checked[int'(rsp_tag)], $sformatf("status for read %0d before its data", rsp_tag));
            if (measure_latency && data_last_cycle.exists(int'(rsp_tag))) begin
              int latency;
              latency = int'(cycle - data_last_cycle[int'(rsp_tag)]);
              status_latency_samples++;
              if (latency > status_latency_worst)
                status_latency_worst = latency;
            end
          end else begin
            writes_done++;
          end
          tag_busy.delete(int'(rsp_tag));
          outstanding--;
        end
      end

      // events
      if (event_valid && event_ready) begin
        event_counts[event_kind]++;
        if (event_kind == 2'd2) begin
          if (!tree_fail_cycle.exists(event_addr))
            tree_fail_cycle[event_addr] = cycle;
          tree_fail_count[event_addr]++;
        end
      end

      // jobs
      if (job_done) begin
        check(job_expected.exists(int'(job_id)), $sformatf("job %0d done without being sent", job_id));
        if (job_expected.exists(int'(job_id))) begin
          check(job_mac == job_expected[int'(job_id)], $sformatf("job %0d MAC %07h, expected %07h", job_id, job_mac, job_expected[int'(job_id)]));
          job_expected.delete(int'(job_id));
        end
        jobs_done++;
      end

      // downstream requests
      if (dn_was_waiting) begin
        check(dn_valid && dn_data == dn_held_data && dn_addr == dn_held_addr, "dn beat changed before it was accepted");
      end
      if (dn_burst_open && !dn_valid)
        check(1'b0, "write burst broken on the slice bus");
      dn_was_waiting <= dn_valid && !dn_ready;
      dn_held_data <= dn_data;
      dn_held_addr <= dn_addr;
      if (dn_valid && dn_ready) begin
        if (quarters == 0) begin
          building.write = dn_write;
          building.tag = dn_tag;
          building.addr = dn_addr;
          building.mac = dn_mac;
          building.forward = dn_forward;
          building.up_tag = dn_up_tag;
          building.data = '0;
        end
        building.data[128*quarters +: 128] = dn_data;
        check(dn_write == building.write && dn_addr == building.addr, "write burst fields changed");
        check(dn_last == (dn_write ? quarters == 3 : 1'b1), "dn_last misplaced");
        quarters++;
        dn_burst_open = dn_write && !dn_last;
        if (dn_last) begin
          bit barred;
          barred = dn_forbidden.exists(building.addr) || building.write && dn_write_forbidden.exists(building.addr)
                   || !building.write && !building.forward && dn_resign_forbidden.exists(building.addr);
          if (barred)
            forbidden_sent++;
          check(!barred, $sformatf("downstream line %08h (write %0d), which must not be sent", building.addr, building.write));
          if (building.addr[29:23] == tree_base_model) begin
            tree_traffic++;
            if (!building.write)
              tree_reads[building.addr]++;
          end
          quarters = 0;
          if (last_accept_due < cycle + accept_delay)
            last_accept_due = cycle + accept_delay;
          else
            last_accept_due++;
          building.due = last_accept_due;
          if (mc_down == 0)
            sent_lines.push_back(building);
        end
      end

      // channel reset: lines not acknowledged and reads not answered are lost
      mc_restart <= 1'b0;
      if (mc_reset_request) begin
        mc_reset_request = 1'b0;
        mc_down = 12;
        mc_resets++;
        sent_lines.delete();
        reads_in_flight.delete();
        data_queue.delete();
        last_accept_due = 0;
      end else if (mc_down > 0) begin
        mc_down--;
        if (mc_down == 0)
          mc_restart <= 1'b1;
      end

      // line acceptance at the channel
      dn_accept <= 1'b0;
      if (mc_down == 0 && sent_lines.size() > 0 && sent_lines[0].due <= cycle) begin
        line_t line;
        line = sent_lines.pop_front();
        dn_accept <= 1'b1;
        if (line.write) begin
          check_write(line);
          memory_data[line.addr] = line.data;
          memory_mac[line.addr] = line.mac;
          lines_written++;
        end else begin
          line.data = memory_read(line.addr);
          line.mac = memory_read_mac(line.addr) ^ 28'(corrupt_mac);
          line.due = cycle + READ_LATENCY;
          if (line.forward) begin
            if (expected_read.exists(int'(line.up_tag))) begin
              check(line.data == expected_read[int'(line.up_tag)], $sformatf("read tag %0d of %08h returns stale data", line.up_tag, line.addr));
              read_checked[int'(line.up_tag)] = 1'b1;
            end else begin
              check(1'b0, $sformatf("forwarded read with unknown tag %0d", line.up_tag));
            end
          end
          reads_in_flight.push_back(line);
        end
      end

      // read responses
      if (mc_down == 0 && reads_in_flight.size() > 0 && reads_in_flight[0].due <= cycle) begin
        line_t    line;
        message_t message;
        line = reads_in_flight.pop_front();
        message.kind = MESSAGE_DATA;
        message.write = 1'b0;
        message.tag = line.tag;
        message.addr = line.addr;
        message.aux = {36'd0, line.mac};
        message.level = '0;
        message.data = line.data;
        message.beats = 2;
        data_queue.push_back(message);
        data_up_tag[int'(line.tag)] = line.forward ? int'(line.up_tag) : -1;
      end

      // node requests
      if (node_valid && node_ready) begin
        node_request_t request;
        tree_traffic++;
        request.op = node_op;
        request.index = node_index;
        request.tag = node_tag;
        request.due = cycle + node_latency;
        node_requests.push_back(request);
      end
      if (node_requests.size() > 0 && node_requests[0].due <= cycle) begin
        node_request_t request;
        message_t      message;
        request = node_requests.pop_front();
        message.kind = MESSAGE_NODE;
        message.write = 1'b0;
        message.tag = request.tag;
        message.addr = '0;
        message.level = '0;
        message.data = '0;
        message.beats = 1;
        if (!parent_counter.exists(request.index))
          parent_counter[request.index] = '0;
        if (request.op == 2'd2) begin
          check(node_outstanding > 0, "node DONE without a grant");
          node_outstanding--;
        end else begin
          if (request.op == 2'd1) begin
            parent_counter[request.index] = parent_counter[request.index] + 64'd1;
            parent_granted[request.index] = parent_counter[request.index];
          end
          message.aux = parent_counter[request.index];
          if (parent_fails.exists(request.index)) begin
            message.data[1:0] = 2'd1;
          end else begin
            node_outstanding++;
          end
          node_queue.push_back(message);
        end
      end

      // input bus
      if (!sending) begin
        if (pick(current)) begin
          sending = 1'b1;
          current_beat = 0;
        end
      end
      if (sending) begin
        in_valid <= 1'b1;
        in_kind <= current.kind;
        in_write <= current.write;
        in_tag <= current.tag;
        in_addr <= current.addr;
        in_aux <= current.aux;
        in_level <= current.level;
        in_data <= current.data[256*current_beat +: 256];
        in_last <= current_beat == current.beats - 1;
        if (current.kind == MESSAGE_DATA && current_beat == current.beats - 1 && data_up_tag[int'(current.tag)] >= 0)
          data_last_cycle[data_up_tag[int'(current.tag)]] = cycle + 1;
        if (current.kind == MESSAGE_DATA && current_beat == current.beats - 1 && !data_cycle.exists(current.addr))
          data_cycle[current.addr] = cycle + 1;
        current_beat++;
        if (current_beat == current.beats)
          sending = 1'b0;
      end else begin
        in_valid <= 1'b0;
        in_data <= {8{$urandom()}};
      end

      if (dn_ready_random)
        dn_ready <= $urandom_range(0, 3) != 0;
      if (rsp_ready_random)
        rsp_ready <= $urandom_range(0, 3) != 0;
      if (node_ready_random)
        node_ready <= $urandom_range(0, 2) != 0;
    end
  end

  function automatic void check_write(input line_t line);
    expected_write_t expected;
    logic [27:0]     mac;
    if (line.addr[29:23] == tree_base_model && line.addr[22] == 1'b0 && size_model != 0) begin
      logic [19:0] leaf;
      leaf = line.addr[21:2];
      mac = reference_mac(key_model, line.data, parent_granted[leaf], line.addr, 3'd1);
      check(line.mac == mac, $sformatf("leaf %05h evicted with MAC %07h, expected %07h", leaf, line.mac, mac));
      return;
    end
    if (!is_protected(line.addr)) begin
      check(line.mac == '0, $sformatf("unprotected write %08h carries a MAC", line.addr));
      return;
    end
    while (expected_writes.exists(line.addr) && expected_writes[line.addr].size() > 0) begin
      expected = expected_writes[line.addr].pop_front();
      if (expected.optional && (expected.data != line.data || expected.counter == 0))
        continue;
      mac = reference_mac(key_model, expected.data, expected.counter, line.addr, 3'd0);
      check(line.data == expected.data, $sformatf("write %08h data differs from the model", line.addr));
      check(line.mac == mac, $sformatf("write %08h MAC %07h, expected %07h with counter %0d", line.addr, line.mac, mac, expected.counter));
      return;
    end
    check(1'b0, $sformatf("unexpected write to %08h", line.addr));
  endfunction

  // STIMULUS HELPERS
  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((outstanding != 0 || !idle || commands.size() != 0 || request_queue.size() != 0 || sending || job_queue.size() != 0
            || data_queue.size() != 0 || sent_lines.size() != 0 || reads_in_flight.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("not quiet after %0d cycles: %0d outstanding, idle %0d", limit, outstanding, idle));
    idle_cycles(4);
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom();
    end
    return line;
  endfunction

  // Data line address of slice-local index J in the protected region.
  function automatic logic [29:0] data_address(input int index);
    return {region_model, 26'(index), slice_id};
  endfunction

  task automatic reset_and_configure();
    rst_n <= 1'b0;
    idle_cycles(4);
    rst_n <= 1'b1;
    idle_cycles(2);
    configure(4'd0, {256'd0, 256'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210_0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0});
    configure(4'd1, {409'd0, 7'd5, 35'd0, 29'h0100_0000, 30'd0, 2'd2});
    wait_quiet(2000);
  endtask

  // TESTS
  task automatic test_basic();
    logic [511:0] line;
    // unprotected line, then never-written protected lines
    line = random_line();
    issue(1'b1, 30'h0000_1235, line, 2'd0);
    issue(1'b0, 30'h0000_1235, '0, 2'd0);
    issue(1'b0, data_address(7), '0, 2'd0);
    wait_quiet(3000);
    // protected writes and reads back
    for (int index = 0; index < 8; index++) begin
      issue(1'b1, data_address(index), random_line(), 2'd0);
    end
    for (int index = 0; index < 8; index++) begin
      issue(1'b0, data_address(index), '0, 2'd0);
    end
    wait_quiet(5000);
  endtask

  task automatic test_ordering();
    for (int round = 0; round < 6; round++) begin
      issue(1'b1, data_address(3), random_line(), 2'd0);
      issue(1'b0, data_address(3), '0, 2'd0);
      issue(1'b1, data_address(3), random_line(), 2'd0);
      issue(1'b1, data_address(3), random_line(), 2'd0);
      issue(1'b0, data_address(3), '0, 2'd0);
      issue(1'b0, data_address(9), '0, 2'd0);
    end
    wait_quiet(10000);
  endtask

  task automatic test_fill_evict();
    // eight leaves in one set force evictions of dirty lines
    for (int round = 0; round < 3; round++) begin
      for (int leaf = 0; leaf < 8; leaf++) begin
        issue(1'b1, data_address(leaf * 64 * 32 + round), random_line(), 2'd0);
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int leaf = 0; leaf < 8; leaf++) begin
        issue(1'b0, data_address(leaf * 64 * 32 + round), '0, 2'd0);
      end
    end
    wait_quiet(40000);
  endtask

  task automatic test_rate();
    int     start_responses;
    longint start_cycle;
    int     lines;
    real    rate;
    // warm the leaves, then alternate reads and writes over resident lines
    for (int index = 0; index < 64; index++) begin
      issue(1'b1, data_address(index), random_line(), 2'd0);
    end
    wait_quiet(20000);
    for (int index = 0; index < 1400; index++) begin
      if (index % 2 == 0)
        issue(1'b0, data_address((index * 7) % 64), '0, 2'd0);
      else
        issue(1'b1, data_address((index * 5) % 64 + 64), random_line(), 2'd0);
    end
    idle_cycles(3000);
    start_responses = responses;
    start_cycle = cycle;
    idle_cycles(RATE_WINDOW);
    lines = responses - start_responses;
    rate = real'(lines) * 1000.0 / real'(cycle - start_cycle);
    $display("FIGURE slice_lines_per_kcycle %0.1f", rate);
    check(rate >= 71.0, $sformatf("sustained rate %0.1f lines per 1000 cycles", rate));
    wait_quiet(40000);
  endtask

  task automatic test_latency();
    issue(1'b1, data_address(5), random_line(), 2'd0);
    wait_quiet(3000);
    issue(1'b0, data_address(5), '0, 2'd0);
    wait_quiet(3000);
    measure_latency = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      issue(1'b0, data_address(5 + 64 * 0), '0, 2'd0);
      wait_quiet(3000);
      idle_cycles(trial);
    end
    measure_latency = 1'b0;
    $display("FIGURE slice_status_latency_cycles %0d", status_latency_worst);
    check(status_latency_samples == 6, "latency samples missing");
    check(status_latency_worst <= STATUS_SHARE, $sformatf("status latency %0d", status_latency_worst));
  endtask

  task automatic tamper(input logic [29:0] address);
    memory_data[address] = memory_read(address) ^ 512'd1;
    if (!memory_mac.exists(address))
      memory_mac[address] = '0;
    latest_data[address] = memory_data[address];
  endtask

  // Data line k of leaf index leaf.
  function automatic logic [29:0] group_address(input int leaf, input int k);
    return data_address(leaf * 64 + k);
  endfunction

  // Leaf line with every delta at common except delta index at single.
  function automatic logic [511:0] leaf_line(input logic [63:0] base, input logic [6:0] common, input int index, input logic [6:0] single);
    logic [511:0] line;
    line[63:0] = base;
    for (int k = 0; k < 64; k++) begin
      line[64 + 7*k +: 7] = k == index ? single : common;
    end
    return line;
  endfunction

  // A leaf in memory under a nonzero parent, its data lines signed with its counters.
  // A broken leaf keeps its contents and has bit 0 of its stored MAC flipped.
  task automatic place_leaf(input int leaf, input logic [63:0] parent, input logic [511:0] line, input bit broken);
    logic [29:0] address;
    logic [29:0] data_line;
    parent_counter[20'(leaf)] = parent;
    address = leaf_address(20'(leaf));
    memory_data[address] = line;
    memory_mac[address] = reference_mac(key_model, line, parent, address, 3'd1) ^ 28'(broken);
    model_base[20'(leaf)] = line[63:0];
    for (int k = 0; k < 64; k++) begin
      data_line = group_address(leaf, k);
      memory_data[data_line] = memory_read(data_line);
      memory_mac[data_line] = reference_mac(key_model, memory_data[data_line], line[63:0] + 64'(line[64 + 7*k +: 7]), data_line, 3'd0);
      model_delta[{20'(leaf), 6'(k)}] = line[64 + 7*k +: 7];
    end
  endtask

  task automatic test_events();
    int earlier;
    // six failures while the side band is held off: four are kept, two dropped
    for (int index = 0; index < 6; index++) begin
      issue(1'b1, group_address(9, index), random_line(), 2'd0);
    end
    wait_quiet(20000);
    earlier = event_counts[1];
    event_ready = 1'b0;
    for (int index = 0; index < 6; index++) begin
      tamper(group_address(9, index));
      issue(1'b0, group_address(9, index), '0, 2'd1);
    end
    while (outstanding != 0 || commands.size() != 0)
      @(posedge clk);
    idle_cycles(20);
    check(event_counts[1] == earlier, "events taken while event_ready was low");
    event_ready = 1'b1;
    idle_cycles(20);
    check(event_counts[1] == earlier + 4, $sformatf("%0d events after overflow, expected 4", event_counts[1] - earlier));
  endtask

  task automatic test_integrity();
    // a dirty leaf is evicted, corrupted in memory, and filled again
    issue(1'b1, group_address(0, 1), random_line(), 2'd0);
    issue(1'b1, group_address(0, 2), random_line(), 2'd0);
    for (int way = 1; way <= 4; way++) begin
      issue(1'b1, group_address(32 * way, 0), random_line(), 2'd0);
    end
    wait_quiet(20000);
    tamper(leaf_address(20'd0));
    issue(1'b0, group_address(0, 1), '0, 2'd1);
    issue(1'b1, group_address(0, 3), random_line(), 2'd2);
    issue(1'b0, group_address(0, 2), '0, 2'd1);
    wait_quiet(20000);
    check(event_counts[2] >= 1, "no tree_fail for a corrupted leaf");
    check(event_counts[1] == 0, "mac_fail raised for a corrupted leaf");
    // a corrupted data line
    issue(1'b1, group_address(5, 9), random_line(), 2'd0);
    wait_quiet(20000);
    tamper(group_address(5, 9));
    issue(1'b0, group_address(5, 9), '0, 2'd1);
    issue(1'b0, group_address(5, 10), '0, 2'd0);
    wait_quiet(20000);
    check(event_counts[1] == 1, $sformatf("%0d mac_fail events for one corrupted line", event_counts[1]));
    // the node cache reports a failed parent
    parent_fails[20'd7] = 1'b1;
    issue(1'b0, group_address(7, 0), '0, 2'd1);
    issue(1'b1, group_address(7, 1), random_line(), 2'd2);
    wait_quiet(20000);
    parent_fails.delete(20'd7);
    issue(1'b1, group_address(7, 1), random_line(), 2'd0);
    issue(1'b0, group_address(7, 1), '0, 2'd0);
    wait_quiet(20000);
    test_events();
  endtask

  task automatic test_rebase();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 64; k++) begin
        issue(1'b1, group_address(4, k), random_line(), 2'd0);
      end
    end
    for (int count = 0; count < 140; count++) begin
      issue(1'b1, group_address(4, 0), random_line(), 2'd0);
      if (count % 16 == 0)
        issue(1'b0, group_address(4, 0), '0, 2'd0);
    end
    for (int k = 0; k < 64; k++) begin
      issue(1'b0, group_address(4, k), '0, 2'd0);
    end
    wait_quiet(60000);
    check(rebase_fail_expected == 1, $sformatf("model expects %0d impossible rebases", rebase_fail_expected));
  endtask

  task automatic test_resign();
    issue(1'b1, group_address(3, 5), random_line(), 2'd0);
    wait_quiet(5000);
    tamper(group_address(3, 5));
    resign_skip[group_address(3, 5)] = 1'b1;
    for (int count = 0; count < 300; count++) begin
      issue(1'b1, group_address(3, 0), random_line(), 2'd0);
      if (count % 10 == 0)
        issue(1'b0, group_address(3, 0), '0, 2'd0);
      if (count % 25 == 0)
        issue(1'b0, group_address(3, 9), '0, 2'd0);
    end
    for (int k = 0; k < 64; k++) begin
      issue(1'b0, group_address(3, k), '0, k == 5 ? 2'd1 : 2'd0);
    end
    wait_quiet(200000);
    check(rebase_fail_expected == 2, $sformatf("model expects %0d impossible rebases", rebase_fail_expected));
    check(event_counts[1] == 3, $sformatf("%0d mac_fail events, expected two re-signs and the read", event_counts[1]));
  endtask

  task automatic test_jobs();
    for (int index = 0; index < 40; index++) begin
      issue_job(8'(index), random_line(), {$urandom(), $urandom()}, 30'($urandom()), 3'($urandom_range(1, 4)));
      issue(index % 2 == 0, data_address(index % 16), random_line(), 2'd0);
    end
    wait_quiet(40000);
    check(jobs_done == 40, $sformatf("%0d of 40 jobs done", jobs_done));
  endtask

  task automatic test_restart();
    accept_delay = 25;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 40; index++) begin
        issue(index % 3 != 0, data_address(index % 24 + 64 * 32 * (index % 5)), random_line(), 2'd0);
      end
      idle_cycles(150 + 40 * round);
      mc_reset_request = 1'b1;
      idle_cycles(100);
    end
    wait_quiet(60000);
    for (int index = 0; index < 24; index++) begin
      issue(1'b0, data_address(index), '0, 2'd0);
    end
    wait_quiet(60000);
    check(mc_resets == 3, "channel resets missing");
  endtask

  task automatic test_random();
    dn_ready_random = 1'b1;
    rsp_ready_random = 1'b1;
    node_ready_random = 1'b1;
    accept_delay = 6;
    for (int index = 0; index < 1500; index++) begin
      int leaf;
      leaf = 32 * $urandom_range(0, 5) + $urandom_range(0, 1);
      issue($urandom_range(0, 1), group_address(leaf, $urandom_range(0, 7)), random_line(), 2'd0);
      if (index % 37 == 0)
        issue_job(8'(index), random_line(), {$urandom(), $urandom()}, 30'($urandom()), 3'd2);
      if (index % 10 == 0)
        issue(1'b1, 30'($urandom()) & 30'h0FFF_FFFD | 30'h1000_0001, random_line(), 2'd0);
      if (index == 500 || index == 1100) begin
        idle_cycles(300);
        mc_reset_request = 1'b1;
      end
    end
    wait_quiet(400000);
  endtask

  task automatic test_reconfigure();
    for (int index = 0; index < 12; index++) begin
      issue(1'b1, group_address(index * 3, index), random_line(), 2'd0);
    end
    wait_quiet(20000);
    // a new tree region starts an empty tree, and the cached leaves are dropped unwritten
    parent_counter.delete();
    parent_granted.delete();
    model_base.delete();
    model_delta.delete();
    configure(4'd1, {409'd0, 7'd6, 35'd0, 29'h0100_0000, 30'd0, 2'd2});
    wait_quiet(2000);
    for (int index = 0; index < 12; index++) begin
      issue(1'b0, group_address(index * 3, index), '0, 2'd0);
      issue(1'b1, group_address(index * 3, index), random_line(), 2'd0);
      issue(1'b0, group_address(index * 3, index), '0, 2'd0);
    end
    wait_quiet(20000);
  endtask

  // A second request to the group of a failing leaf fill, swept across the fill's check and retire.
  // The window is about a cycle wide and moves with latency, so every spacing from 40 to 240 is tried.
  task automatic test_fill_fail();
    int          misses;
    int          earlier_failed;
    int          earlier_tree;
    int          leaf;
    bit          write;
    logic [29:0] second;
    for (int variant = 0; variant < 2; variant++) begin
      write = variant == 1;
      misses = 0;
      for (int spacing = 40; spacing <= 240; spacing++) begin
        leaf = 4096 * (variant + 1) + spacing;
        place_leaf(leaf, 64'd1048, leaf_line(64'd50000 + 64'(leaf), 7'd9, 11, 7'd30), 1'b1);
        second = group_address(leaf, 11);
        if (write)
          dn_forbidden[second] = 1'b1;
        earlier_failed = failed;
        earlier_tree = event_counts[2];
        issue(1'b0, group_address(leaf, 7), '0, 2'd1);
        idle_cycles(spacing);
        issue(write, second, write ? random_line() : '0, write ? 2'd2 : 2'd1);
        wait_quiet(5000);
        check(event_counts[2] > earlier_tree, $sformatf("no tree_fail for leaf %0d", leaf));
        if (failed != earlier_failed) begin
          misses++;
          $display("FAIL fill_fail: second request (write %0d) %0d cycles after the read, %0d checks failed", write, spacing, failed - earlier_failed);
        end
      end
      $display("fill_fail: second request (write %0d) missed at %0d of 201 spacings", write, misses);
    end
  endtask

  // A write whose delta would pass 127 under a leaf line that fails its check. With behind set, a
  // read of a line never written waits behind the write.
  task automatic leaf_fail_write(input int leaf, input logic [6:0] common, input bit behind);
    logic [29:0] tree_line;
    int          earlier_mac;
    int          earlier_failed;
    int          earlier_sent;
    int          earlier_rebase;
    tree_line = leaf_address(20'(leaf));
    place_leaf(leaf, 64'd5052, leaf_line(64'd70000, common, 43, 7'd127), 1'b1);
    for (int k = 0; k < 64; k++) begin
      dn_forbidden[group_address(leaf, k)] = 1'b1;
    end
    earlier_mac = event_counts[1];
    earlier_failed = failed;
    earlier_sent = forbidden_sent;
    earlier_rebase = event_counts[3];
    dn_write_forbidden[tree_line] = 1'b1;
    issue(1'b1, group_address(leaf, 43), random_line(), 2'd2);
    if (behind)
      issue(1'b0, group_address(leaf + 1000, 0), '0, 2'd0);
    wait_quiet(20000);
    for (int k = 0; k < 64; k++) begin
      dn_forbidden.delete(group_address(leaf, k));
      dn_write_forbidden[group_address(leaf, k)] = 1'b1;
    end
    check(event_counts[3] == earlier_rebase, $sformatf("%0d rebase_fail events from a leaf that failed its check", event_counts[3] - earlier_rebase));
    check(tree_fail_count[tree_line] == 1, $sformatf("%0d tree_fail events for leaf %0d, expected 1", tree_fail_count[tree_line], leaf));

    // the failed leaf was not installed, so it is fetched and fails again
    issue(1'b0, group_address(leaf, 0), '0, 2'd1);
    issue(1'b1, group_address(leaf, 43), random_line(), 2'd2);
    issue(1'b0, group_address(leaf, 43), '0, 2'd1);
    for (int way = 1; way <= 4; way++) begin
      issue(1'b1, group_address(leaf + 32 * way, 0), random_line(), 2'd0);
    end
    wait_quiet(20000);
    check(tree_fail_count[tree_line] >= 2, $sformatf("leaf %0d not fetched and checked again", leaf));
    check(event_counts[1] == earlier_mac, $sformatf("%0d mac_fail events under leaf %0d", event_counts[1] - earlier_mac, leaf));
    if (failed != earlier_failed)
      $display("FAIL leaf %0d: smallest delta %0d, %0d checks failed, %0d group lines sent downstream",
               leaf, common, failed - earlier_failed, forbidden_sent - earlier_sent);
  endtask

  task automatic test_leaf_fail_overflow();
    leaf_fail_write(3000, 7'd0, 1'b0);
    leaf_fail_write(3001, 7'd5, 1'b0);
  endtask

  // Upper-tree jobs take two of the MAC unit's three starts in each 42-cycle round, and a good leaf
  // fetched just ahead takes the third. The failing leaf's check then starts a round late and ends
  // after the write has scanned its deltas, which ends about 80 cycles after the leaf's data arrives.
  task automatic test_leaf_fail_late();
    logic [29:0] tree_line;
    place_leaf(3100, 64'd5060, leaf_line(64'd90000, 7'd3, 0, 7'd3), 1'b0);
    for (int index = 0; index < 30; index++) begin
      issue_job(8'(index), random_line(), {$urandom(), $urandom()}, 30'($urandom()), 3'd2);
    end
    issue(1'b0, group_address(3100, 0), '0, 2'd0);
    leaf_fail_write(3002, 7'd5, 1'b0);
    tree_line = leaf_address(20'd3002);
    check(data_cycle.exists(tree_line) && tree_fail_cycle.exists(tree_line) && tree_fail_cycle[tree_line] - data_cycle[tree_line] >= 100,
          $sformatf("tree_fail %0d cycles after the leaf's data, the check did not outlast the scan", tree_fail_cycle[tree_line] - data_cycle[tree_line]));
    check(jobs_done == 30, $sformatf("%0d of 30 jobs done", jobs_done));
  endtask

  // Two leaf lines fail their checks, the second under a write whose delta would pass 127, and a read
  // waits behind the write. The first failure's invalidation must not hold back the second's report.
  // The smallest delta is 5 (a rebase) and then 0 (a re-sign), and a slice that hangs in the first
  // variant fails the second too.
  task automatic test_leaf_fail_pair();
    for (int variant = 0; variant < 2; variant++) begin
      place_leaf(3102 + variant, 64'd5060, leaf_line(64'd90000, 7'd3, 0, 7'd3), 1'b1);
      issue(1'b0, group_address(3102 + variant, 0), '0, 2'd1);
      leaf_fail_write(3004 + variant, variant == 0 ? 7'd5 : 7'd0, 1'b1);
      check(tree_fail_count[leaf_address(20'(3102 + variant))] == 1, $sformatf("%0d tree_fail events for leaf %0d, expected 1", tree_fail_count[leaf_address(20'(3102 + variant))], 3102 + variant));
    end
  endtask

  // Random traffic over leaf groups that share a few sets, with more groups per set than ways, so the
  // commit buffer stays full while fills and evictions meet in one set. About a third of the leaf lines
  // fail their check and a tenth sit under a failing parent. The hot delta of every group starts near
  // 127, and at 127 under a failing leaf, so writes there reach the rebase and re-sign paths. The draw
  // is set by +seed=N. The default seed brings the tag stage to TAG_DECIDE with every way of its set
  // pinned while a failed fill's invalidation is pending and a second failed fill heads the commit buffer.
  task automatic test_leaf_fail_storm();
    int          seed;
    int          sets;
    int          members;
    int          leaf;
    int          index;
    int          draw;
    int          burst;
    int          stalled;
    int          earlier_responses;
    int          jobs_issued;
    int          failed_fetches;
    int          hot_writes;
    int          leaves [$];
    int          hot [int];
    bit          leaf_failing [int];
    bit          parent_failing [int];
    bit          write;
    logic [1:0]  status;
    logic [6:0]  common;
    logic [63:0] parent;
    logic [63:0] base;
    logic [29:0] tree_line;

    seed = 12;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    dn_ready_random = 1'b1;
    rsp_ready_random = 1'b1;
    node_ready_random = 1'b1;
    accept_delay = $urandom_range(2, 12);
    node_latency = $urandom_range(4, 24);
    jobs_issued = 0;
    failed_fetches = 0;
    hot_writes = 0;

    // leaf groups
    sets = $urandom_range(2, 4);
    members = $urandom_range(5, 8);
    for (int set = 0; set < sets; set++) begin
      for (int member = 0; member < members; member++) begin
        leaf = 8192 + 32 * member + 7 * set;
        draw = $urandom_range(0, 99);
        hot[leaf] = $urandom_range(0, 63);
        common = 7'($urandom_range(0, 3));
        parent = 64'($urandom_range(1, 99999));
        base = 64'($urandom()) + 64'd1;
        if (draw < 35) begin
          leaf_failing[leaf] = 1'b1;
          place_leaf(leaf, parent, leaf_line(base, common, hot[leaf], 7'd127), 1'b1);
        end else if (draw < 85) begin
          place_leaf(leaf, parent, leaf_line(base, common, hot[leaf], 7'($urandom_range(110, 126))), 1'b0);
          if (draw < 45) begin
            parent_failing[leaf] = 1'b1;
            parent_fails[20'(leaf)] = 1'b1;
          end
        end
        if (leaf_failing.exists(leaf) || parent_failing.exists(leaf)) begin
          dn_write_forbidden[leaf_address(20'(leaf))] = 1'b1;
          for (int k = 0; k < 64; k++) begin
            dn_write_forbidden[group_address(leaf, k)] = 1'b1;
            dn_resign_forbidden[group_address(leaf, k)] = 1'b1;
          end
        end
        leaves.push_back(leaf);
      end
    end

    // bursts with pauses, upper-tree jobs and unprotected lines mixed in
    for (int round = 0; round < 12; round++) begin
      burst = $urandom_range(40, 400);
      for (int number = 0; number < burst; number++) begin
        leaf = leaves[$urandom_range(0, leaves.size() - 1)];
        index = $urandom_range(0, 2) == 0 ? hot[leaf] : $urandom_range(0, 7);
        write = 1'($urandom_range(0, 1));
        status = 2'd0;
        if (leaf_failing.exists(leaf) || parent_failing.exists(leaf))
          status = write ? 2'd2 : 2'd1;
        if (write && index == hot[leaf] && leaf_failing.exists(leaf))
          hot_writes++;
        issue(write, group_address(leaf, index), write ? random_line() : '0, status);
        if ($urandom_range(0, 11) == 0) begin
          issue_job(8'(jobs_issued), random_line(), {$urandom(), $urandom()}, 30'($urandom()), 3'($urandom_range(1, 4)));
          jobs_issued++;
        end
        if ($urandom_range(0, 29) == 0)
          issue(1'($urandom_range(0, 1)), 30'($urandom()) & 30'h0FFF_FFFD | 30'h1000_0001, random_line(), 2'd0);
      end
      // a slice that stops answering ends the traffic, and wait_quiet reports it
      stalled = 0;
      earlier_responses = responses;
      while (commands.size() != 0 && stalled < 20000) begin
        @(posedge clk);
        stalled = responses == earlier_responses ? stalled + 1 : 0;
        earlier_responses = responses;
      end
      check(stalled < 20000, $sformatf("no response for 20000 cycles with %0d requests outstanding", outstanding));
      if (stalled == 20000)
        break;
      idle_cycles($urandom_range(0, 300));
    end
    wait_quiet(100000);

    // one tree_fail per fetch of a failing leaf, and none for the others
    foreach (leaves[position]) begin
      leaf = leaves[position];
      tree_line = leaf_address(20'(leaf));
      if (leaf_failing.exists(leaf)) begin
        failed_fetches += tree_reads[tree_line];
        check(tree_fail_count[tree_line] == tree_reads[tree_line],
              $sformatf("%0d tree_fail events for leaf %0d fetched %0d times", tree_fail_count[tree_line], leaf, tree_reads[tree_line]));
      end else begin
        check(tree_fail_count[tree_line] == 0, $sformatf("%0d tree_fail events for leaf %0d, which passes its check", tree_fail_count[tree_line], leaf));
      end
    end
    check(event_counts[1] == 0, $sformatf("%0d mac_fail events with no data line corrupted", event_counts[1]));
    check(jobs_done == jobs_issued, $sformatf("%0d of %0d jobs done", jobs_done, jobs_issued));
    check(failed_fetches > 0 && hot_writes > 0, "no failed fetch, or no write at delta 127 under a failing leaf");
    $display("leaf_fail_storm: seed %0d, %0d groups in %0d sets, %0d failed fetches, %0d writes at delta 127 under failing leaves, %0d impossible rebases",
             seed, leaves.size(), sets, failed_fetches, hot_writes, rebase_fail_expected);
  endtask

  // A range whose end leaves 20 lines of group 10 inside and 44 beyond, and a re-sign of that group.
  task automatic test_resign_range_end();
    configure(4'd1, {409'd0, 7'd5, 35'd0, 29'(4 * (64 * 10 + 20)), 30'd0, 2'd2});
    wait_quiet(2000);
    for (int k = 20; k < 64; k++) begin
      dn_forbidden[group_address(10, k)] = 1'b1;
    end
    for (int count = 0; count < 130; count++) begin
      issue(1'b1, group_address(10, 3), random_line(), 2'd0);
      if (count % 32 == 0)
        issue(1'b0, group_address(10, 3), '0, 2'd0);
    end
    for (int k = 0; k < 20; k++) begin
      issue(1'b0, group_address(10, k), '0, 2'd0);
    end
    wait_quiet(60000);
    check(rebase_fail_expected == 1, $sformatf("model expects %0d impossible rebases", rebase_fail_expected));
    check(forbidden_sent == 0, $sformatf("%0d downstream requests for lines beyond the range", forbidden_sent));
  endtask

  // RANGE loaded after reset with no KEY, then an all-zero KEY.
  task automatic test_key_missing();
    int earlier_tree;
    rst_n <= 1'b0;
    idle_cycles(4);
    rst_n <= 1'b1;
    idle_cycles(2);
    key_model = '0;
    key_loaded_model = 1'b0;
    parent_counter.delete();
    configure(4'd1, {409'd0, 7'd5, 35'd0, 29'h0100_0000, 30'd0, 2'd2});
    wait_quiet(2000);
    earlier_tree = tree_traffic;
    issue(1'b1, group_address(2, 1), random_line(), 2'd0);
    issue(1'b0, group_address(2, 1), '0, 2'd0);
    issue(1'b0, group_address(6, 0), '0, 2'd0);
    wait_quiet(5000);
    check(tree_traffic == earlier_tree, $sformatf("%0d tree requests with no key loaded", tree_traffic - earlier_tree));

    configure(4'd0, '0);
    wait_quiet(2000);
    earlier_tree = tree_traffic;
    issue(1'b1, group_address(12, 1), random_line(), 2'd0);
    issue(1'b0, group_address(12, 1), '0, 2'd0);
    wait_quiet(5000);
    check(tree_traffic > earlier_tree, "no tree requests after an all-zero KEY load");
  endtask

  // SEQUENCE
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    corrupt_mac = $test$plusargs("corrupt_mac");
    void'($value$plusargs("failures_shown=%d", failures_shown));
    idle_cycles(2);
    reset_and_configure();
    case (test_name)
      "basic":      test_basic();
      "ordering":   test_ordering();
      "fill_evict": test_fill_evict();
      "rate":       test_rate();
      "latency":    test_latency();
      "integrity":  test_integrity();
      "rebase":     test_rebase();
      "resign":     test_resign();
      "jobs":       test_jobs();
      "restart":    test_restart();
      "random":     test_random();
      "reconfigure": test_reconfigure();
      "fill_fail":  test_fill_fail();
      "leaf_fail_overflow": test_leaf_fail_overflow();
      "leaf_fail_late": test_leaf_fail_late();
      "leaf_fail_pair": test_leaf_fail_pair();
      "leaf_fail_storm": test_leaf_fail_storm();
      "resign_range_end": test_resign_range_end();
      "key_missing": test_key_missing();
      default:      check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    check(outstanding == 0, "requests left without responses");
    check(event_counts[3] == rebase_fail_expected, $sformatf("%0d rebase_fail events, model %0d", event_counts[3], rebase_fail_expected));
    check(job_expected.size() == 0, "jobs without results");
    check(expected_responses.size() == 0, "expected responses left");
    $display("slice %s: %0d reads, %0d writes, %0d jobs, %0d lines written, events %0d/%0d/%0d",
             test_name, reads_done, writes_done, jobs_done, lines_written, event_counts[1], event_counts[2], event_counts[3]);
    $display("slice %s: %0d cycles, %0d passed, %0d failed", test_name, cycle, passed, failed);
    $display("slice %s: %s", test_name, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0)
      $fatal(1, "slice testbench failed");
    $finish;
  end

  initial begin
    #20000000;
    $display("slice testbench timed out at cycle %0d", cycle);
    $fatal(1, "timeout");
  end

endmodule
