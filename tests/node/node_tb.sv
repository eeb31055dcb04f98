// Unit testbench of the node cache with a channel model, a MAC stand-in and a reference counter model.
module node_tb;

  localparam logic [6:0] TREE_BASE = 7'd37;
  localparam int OUTSTANDING_LIMIT = 12;   // GET and INC per slice not yet DONE, as a slice's commit buffer
  localparam int QUEUE_PLACES = 16;        // GET and INC places per slice
  localparam int INIT_LIMIT = 260;

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_invalidate = 1'b0;
  logic         cfg_roots_lo = 1'b0;
  logic         cfg_roots_hi = 1'b0;
  logic [511:0] cfg_roots = '0;
  logic [3:0]   req_valid = '0;
  logic [3:0]   req_ready;
  logic [7:0]   req_op = '0;
  logic [79:0]  req_index = '0;
  logic [31:0]  req_tag = '0;
  logic         ans_valid;
  logic         ans_ready = 1'b0;
  logic [1:0]   ans_slice;
  logic [7:0]   ans_tag;
  logic [63:0]  ans_counter;
  logic         ans_fail;
  logic [3:0]   job_credit_free = 4'hf;
  logic         job_valid;
  logic         job_ready = 1'b0;
  logic [1:0]   job_slice;
  logic [7:0]   job_id;
  logic [29:0]  job_addr;
  logic [2:0]   job_level;
  logic [63:0]  job_counter;
  logic [511:0] job_line;
  logic [3:0]   done_valid = '0;
  logic [31:0]  done_id = '0;
  logic [111:0] done_mac = '0;
  logic         dnq_valid;
  logic         dnq_ready = 1'b0;
  logic         dnq_write;
  logic [7:0]   dnq_tag;
  logic [29:0]  dnq_addr;
  logic [27:0]  dnq_mac;
  logic [511:0] dnq_line;
  logic         dnq_accept = 1'b0;
  logic         mc_restart = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [7:0]   rsp_tag = '0;
  logic [511:0] rsp_line = '0;
  logic [27:0]  rsp_mac = '0;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [1:0]   ev_kind;
  logic [29:0]  ev_addr;
  logic         idle;

  mie_node_cache dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_tree_base   (TREE_BASE),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_roots_lo    (cfg_roots_lo),
    .cfg_roots_hi    (cfg_roots_hi),
    .cfg_roots       (cfg_roots),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_index       (req_index),
    .req_tag         (req_tag),
    .ans_valid       (ans_valid),
    .ans_ready       (ans_ready),
    .ans_slice       (ans_slice),
    .ans_tag         (ans_tag),
    .ans_counter     (ans_counter),
    .ans_fail        (ans_fail),
    .job_credit_free (job_credit_free),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slice       (job_slice),
    .job_id          (job_id),
    .job_addr        (job_addr),
    .job_level       (job_level),
    .job_counter     (job_counter),
    .job_line        (job_line),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .done_mac        (done_mac),
    .dnq_valid       (dnq_valid),
    .dnq_ready       (dnq_ready),
    .dnq_write       (dnq_write),
    .dnq_tag         (dnq_tag),
    .dnq_addr        (dnq_addr),
    .dnq_mac         (dnq_mac),
    .dnq_line        (dnq_line),
    .dnq_accept      (dnq_accept),
    .mc_restart      (mc_restart),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_line        (rsp_line),
    .rsp_mac         (rsp_mac),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_kind         (ev_kind),
    .ev_addr         (ev_addr),
    .idle            (idle)
  );

  always #5 clk = ~clk;

  // CHECKS
  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;
  string  test_name;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // MAC STAND-IN
  function automatic logic [31:0] mix(input logic [31:0] hash, input logic [31:0] word);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = (hash ^ word) * 32'h01000193;
    return {value[18:0], value[31:19]} ^ (value >> 7);
  endfunction

  function automatic logic [27:0] mac_of(input logic [511:0] line, input logic [63:0] counter, input logic [29:0] addr, input logic [2:0] level);
    /*verilator no_inline_task*/
    logic [31:0] hash;
    hash = 32'h811c9dc5 ^ {29'd0, level};
    for (int word = 0; word < 16; word++)
      hash = mix(hash, line[32*word +: 32]);
    hash = mix(hash, counter[31:0]);
    hash = mix(hash, counter[63:32]);
    hash = mix(hash, {2'b00, addr});
    hash = mix(hash, 32'h5bd1e995);
    return hash[27:0];
  endfunction

  // TREE ADDRESSES
  function automatic logic [29:0] tree_addr(input int level, input int slice, input int unsigned index);
    /*verilator no_inline_task*/
    longint address;
    address = longint'(TREE_BASE) * (longint'(1) << 23);
    case (level)
      0: address += longint'(index) * 4 + slice;
      1: address += (longint'(1) << 22) + longint'(index) * 4 + slice;
      2: address += (longint'(1) << 22) + (longint'(1) << 16) + longint'(index) * 4 + slice;
      default: address += (longint'(1) << 22) + (longint'(1) << 16) + (longint'(1) << 10) + longint'(index) * 4 + slice;
    endcase
    return address[29:0];
  endfunction

  function automatic logic [63:0] counter_of(input logic [511:0] line, input int slot);
    /*verilator no_inline_task*/
    return line[63:0] + {57'd0, line[64 + 7*slot +: 7]};
  endfunction

  // INITIAL TREE
  logic [63:0] roots [16];
  bit          roots_zero = 1'b1;

  function automatic logic [511:0] gen_line(input logic [29:0] addr);
    /*verilator no_inline_task*/
    logic [511:0] value;
    logic [31:0]  seed;
    seed = {2'b00, addr} * 32'h9E3779B1 + 32'h7f4a7c15;
    for (int word = 0; word < 16; word++) begin
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      value[32*word +: 32] = seed;
    end
    value[63:36] = '0;
    if (addr % 7 == 3)
      value[63:0] = '0;
    for (int slot = 0; slot < 64; slot++) begin
      logic [6:0] delta;
      delta = value[64 + 7*slot +: 7] % 7'd96;
      if (value[64 + 7*slot +: 3] == 3'd0)
        delta = '0;
      value[64 + 7*slot +: 7] = delta;
    end
    return value;
  endfunction

  // Content of a line at this level before any write, and the counter of its parent.
  function automatic void initial_line(input int level, input int slice, input int unsigned index, output logic [511:0] content, output logic [63:0] parent_counter);
    logic [63:0]  counter;
    logic [511:0] line;
    int unsigned  position;
    position = index >> (6 * (3 - level));
    counter = roots_zero ? 64'd0 : roots[slice*4 + int'(position)];
    line = '0;
    for (int walk = 3; walk >= level; walk--) begin
      position = index >> (6 * (walk - level));
      line = (counter == 0) ? 512'd0 : gen_line(tree_addr(walk, slice, position));
      if (walk == level)
        break;
      counter = counter_of(line, int'((index >> (6 * (walk - 1 - level))) & 63));
    end
    content = line;
    parent_counter = counter;
  endfunction

  // DRAM MODEL
  logic [511:0] mem_line [logic [29:0]];
  logic [27:0]  mem_mac [logic [29:0]];

  function automatic void decode(input logic [29:0] addr, output int level, output int slice, output int unsigned index);
    /*verilator no_inline_task*/
    int unsigned offset;
    offset = int'(addr) - int'(TREE_BASE) * (1 << 23);
    slice = int'(offset & 3);
    if (offset < (1 << 22)) begin
      level = 0;
      index = offset >> 2;
    end else if (offset < (1 << 22) + (1 << 16)) begin
      level = 1;
      index = (offset - (1 << 22)) >> 2;
    end else if (offset < (1 << 22) + (1 << 16) + (1 << 10)) begin
      level = 2;
      index = (offset - (1 << 22) - (1 << 16)) >> 2;
    end else begin
      level = 3;
      index = (offset - (1 << 22) - (1 << 16) - (1 << 10)) >> 2;
    end
  endfunction

  function automatic void dram_read(input logic [29:0] addr, output logic [511:0] line, output logic [27:0] mac);
    int           level;
    int           slice;
    int unsigned  index;
    logic [63:0]  counter;
    if (mem_line.exists(addr)) begin
      line = mem_line[addr];
      mac = mem_mac[addr];
    end else begin
      decode(addr, level, slice, index);
      initial_line(level, slice, index, line, counter);
      mac = mac_of(line, counter, addr, 3'(level + 1));
    end
  endfunction

  // REFERENCE MODEL OF L1 LINES
  logic [511:0] model [int];
  logic [63:0]  resign_expect [logic [29:0]];   // leaf address to its counter after a re-sign
  bit           resign_zero [logic [29:0]];
  int           resign_writes = 0;
  int           resign_predicted = 0;

  function automatic logic [511:0] model_line(input int slice, input int unsigned l1_index);
    int           key;
    logic [511:0] content;
    logic [63:0]  counter;
    key = slice * (1 << 14) + int'(l1_index);
    if (!model.exists(key)) begin
      initial_line(1, slice, l1_index, content, counter);
      model[key] = content;
    end
    return model[key];
  endfunction

  // Applies an INC as the node cache must, and returns the new counter of the slot.
  function automatic logic [63:0] model_inc(input int slice, input int unsigned leaf, output bit resign);
    logic [511:0] line;
    int           slot;
    int unsigned  l1_index;
    logic [6:0]   low;
    logic [6:0]   high;
    l1_index = leaf >> 6;
    slot = int'(leaf & 63);
    line = model_line(slice, l1_index);
    resign = 1'b0;
    if (line[64 + 7*slot +: 7] == 7'h7f) begin
      low = 7'h7f;
      high = 7'h00;
      for (int k = 0; k < 64; k++) begin
        if (line[64 + 7*k +: 7] < low)
          low = line[64 + 7*k +: 7];
        if (line[64 + 7*k +: 7] > high)
          high = line[64 + 7*k +: 7];
      end
      if (low != 0) begin
        line[63:0] = line[63:0] + {57'd0, low};
        for (int k = 0; k < 64; k++)
          line[64 + 7*k +: 7] = line[64 + 7*k +: 7] - low;
      end else begin
        logic [63:0] new_base;
        resign = 1'b1;
        new_base = line[63:0] + {57'd0, high} + 64'd1;
        for (int k = 0; k < 64; k++) begin
          logic [29:0] child;
          child = tree_addr(0, slice, (l1_index << 6) + k);
          resign_expect[child] = new_base;
          resign_zero[child] = (counter_of(line, k) == 0);
        end
        resign_predicted += 64;
        line[63:0] = new_base;
        for (int k = 0; k < 64; k++)
          line[64 + 7*k +: 7] = '0;
      end
    end
    line[64 + 7*slot +: 7] = line[64 + 7*slot +: 7] + 7'd1;
    model[slice * (1 << 14) + int'(l1_index)] = line;
    return counter_of(line, slot);
  endfunction

  // EVENTS
  int event_allowed [logic [31:0]];   // {kind, addr} to the count still allowed
  int event_seen [logic [31:0]];

  function automatic void allow_event(input logic [1:0] kind, input logic [29:0] addr, input int count);
    logic [31:0] key;
    key = {kind, addr};
    if (event_allowed.exists(key))
      event_allowed[key] += count;
    else
      event_allowed[key] = count;
  endfunction

  function automatic int seen_events(input logic [1:0] kind, input logic [29:0] addr);
    logic [31:0] key;
    key = {kind, addr};
    return event_seen.exists(key) ? event_seen[key] : 0;
  endfunction

  // SLICE PORTS
  typedef struct {
    logic [1:0]  op;
    logic [19:0] index;
    logic [7:0]  tag;
  } request_t;

  typedef struct {
    logic [7:0]  tag;
    logic [63:0] counter;
    bit          fail;
    bit          inc;
    logic [19:0] index;
  } answer_t;

  request_t stimulus [4][$];     // GET and INC waiting for room
  request_t port [4][$];         // in the order the slice presents them
  answer_t  expected [4][$];
  longint   done_due [4][$];
  logic [19:0] done_index [4][$];
  int       in_flight [4];       // GET and INC sent or answered and not yet DONE
  logic [7:0] next_tag [4];
  bit       present [4];
  request_t presented [4];
  longint   accepted_at [4][$];  // acceptance cycle of each GET and INC, in order
  longint   latency_low = 1 << 30;
  longint   latency_high = 0;
  longint   latency_total = 0;
  int       answers = 0;
  int       fail_answers = 0;
  bit       done_hold = 1'b0;    // hold every DONE back
  bit       port_open [4];       // req_ready seen high since the last reset
  bit       pushed [4];          // GET or INC taken at the last edge
  int       offers_checked = 0;
  int       offers_after_push = 0;

  function automatic void issue(input int slice, input logic [1:0] op, input logic [19:0] leaf);
    request_t request;
    request.op = op;
    request.index = leaf;
    request.tag = '0;
    stimulus[slice].push_back(request);
  endfunction

  bit feed_fail = 1'b0;          // requests fed from now on are answered with fail

  // Moves stimulus to the port while a slice has room, and predicts its answer.
  function automatic void feed(input int slice, input bit fail);
    while (stimulus[slice].size() > 0 && in_flight[slice] < OUTSTANDING_LIMIT) begin
      request_t request;
      answer_t  answer;
      bit       resign;
      request = stimulus[slice].pop_front();
      request.tag = next_tag[slice];
      next_tag[slice]++;
      answer.tag = request.tag;
      answer.fail = fail;
      answer.inc = (request.op == 2'd1);
      answer.index = request.index;
      if (fail) begin
        answer.counter = '0;
      end else if (request.op == 2'd1) begin
        answer.counter = model_inc(slice, int'(request.index), resign);
        // The event names the leaf whose counter overflowed, not the L1 line that is re-signed
        if (resign)
          allow_event(2'd3, tree_addr(0, slice, int'(request.index)), 1);
      end else begin
        answer.counter = counter_of(model_line(slice, int'(request.index >> 6)), int'(request.index & 63));
      end
      expected[slice].push_back(answer);
      port[slice].push_back(request);
      in_flight[slice]++;
    end
  endfunction

  // JOB MODEL
  typedef struct {
    longint      due;
    logic [7:0]  id;
    logic [27:0] mac;
  } job_result_t;

  job_result_t job_results [4][$];
  longint      credit_due [4];
  int          jobs = 0;
  int          job_ready_percent = 80;
  int          corrupt_job = -1;   // +corrupt_job=N returns a wrong MAC for job N, which must fail the run

  // CHANNEL MODEL
  typedef struct {
    longint       due;
    logic         write;
    logic [7:0]   tag;
    logic [29:0]  addr;
    logic [27:0]  mac;
    logic [511:0] line;
  } channel_t;

  channel_t channel [$];         // taken from the queue, not yet accepted at dn_req_
  channel_t responses [$];
  longint   accept_due [$];
  bit       read_open [256];
  int       dn_ready_percent = 70;
  int       channel_delay = 8;   // cycles from the queue to acceptance at dn_req_, at most
  int       reads = 0;
  int       writes = 0;
  bit       channel_reset = 1'b0;
  longint   last_response = 0;
  channel_t lost [$];            // sent and lost in a channel reset, in order
  int       replay_checked = 0;
  bit       read_forbidden = 1'b0;

  bit           reset_seen = 1'b0;

  // STABILITY
  logic [63:0]  held_answer;
  bit           answer_held = 1'b0;
  logic [29:0]  held_job_addr;
  bit           job_held = 1'b0;
  logic [29:0]  held_dnq_addr;
  bit           dnq_held = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Outputs are registered, so they fall in the second cycle of reset.
    if (!rst_n && reset_seen) begin
      check(req_ready == '0, "req_ready during reset");
      check(!idle, "idle during reset");
    end
    reset_seen = !rst_n;

    // Answers
    if (ans_valid && answer_held)
      check(ans_counter == held_answer, "answer changed while waiting");
    answer_held = ans_valid && !ans_ready;
    held_answer = ans_counter;
    if (ans_valid && ans_ready) begin
      answer_t answer;
      int      slice;
      slice = int'(ans_slice);
      check(expected[slice].size() > 0, $sformatf("slice %0d answer without a request", slice));
      if (expected[slice].size() > 0) begin
        answer = expected[slice].pop_front();
        check(ans_tag == answer.tag, $sformatf("slice %0d tag %0d, expected %0d", slice, ans_tag, answer.tag));
        check(ans_fail == answer.fail, $sformatf("slice %0d tag %0d fail %0d, expected %0d", slice, ans_tag, ans_fail, answer.fail));
        if (!answer.fail)
          check(ans_counter == answer.counter, $sformatf("slice %0d tag %0d leaf %05h counter %0d, expected %0d", slice, ans_tag, answer.index, ans_counter, answer.counter));
        answers++;
        if (accepted_at[slice].size() > 0) begin
          longint latency;
          latency = cycle - accepted_at[slice].pop_front();
          latency_total += latency;
          if (latency < latency_low)
            latency_low = latency;
          if (latency > latency_high)
            latency_high = latency;
        end
        if (ans_fail) begin
          fail_answers++;
          in_flight[slice]--;
        end else begin
          // The slice writes an evicted leaf signed with the new counter before its DONE.
          if (answer.inc) begin
            logic [29:0]  leaf_addr;
            logic [511:0] content;
            logic [27:0]  mac;
            leaf_addr = tree_addr(0, slice, int'(answer.index));
            dram_read(leaf_addr, content, mac);
            content[511:448] = content[511:448] + 64'd1;
            mem_line[leaf_addr] = content;
            mem_mac[leaf_addr] = mac_of(content, ans_counter, leaf_addr, 3'd1);
          end
          done_due[slice].push_back(cycle + 1 + ($urandom % 120));
          done_index[slice].push_back(answer.index);
        end
      end
    end
    ans_ready <= ($urandom % 100) < 80;

    // Events
    if (ev_valid && ev_ready) begin
      logic [31:0] key;
      key = {ev_kind, ev_addr};
      check(event_allowed.exists(key) && event_allowed[key] > 0, $sformatf("unexpected event kind %0d addr %08h", ev_kind, ev_addr));
      if (event_allowed.exists(key) && event_allowed[key] > 0)
        event_allowed[key]--;
      if (event_seen.exists(key))
        event_seen[key]++;
      else
        event_seen[key] = 1;
    end
    ev_ready <= ($urandom % 100) < 70;

    // Slice ports
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_n)
        feed(slice, feed_fail);

      // Every GET or INC still unanswered may hold a place, so below QUEUE_PLACES of them the port
      // must take what is offered, in the cycle after it took a GET or INC too.
      if (!rst_n)
        port_open[slice] = 1'b0;
      else if (req_ready[slice])
        port_open[slice] = 1'b1;
      if (rst_n && port_open[slice] && req_valid[slice] && accepted_at[slice].size() < QUEUE_PLACES) begin
        check(req_ready[slice], $sformatf("slice %0d refused a request with %0d GET and INC unanswered%s", slice,
                                          accepted_at[slice].size(), pushed[slice] ? ", one cycle after taking one" : ""));
        offers_checked++;
        if (pushed[slice])
          offers_after_push++;
      end
      pushed[slice] = rst_n && req_valid[slice] && req_ready[slice] && presented[slice].op != 2'd2;

      if (req_valid[slice] && req_ready[slice]) begin
        present[slice] = 1'b0;
        if (presented[slice].op == 2'd2) begin
          in_flight[slice]--;
          void'(done_index[slice].pop_front());
        end else begin
          accepted_at[slice].push_back(cycle);
        end
      end
      if (!present[slice] && rst_n) begin
        if (done_due[slice].size() > 0 && done_due[slice][0] <= cycle && !done_hold) begin
          void'(done_due[slice].pop_front());
          presented[slice].op = 2'd2;
          presented[slice].index = done_index[slice][0];
          presented[slice].tag = '0;
          present[slice] = 1'b1;
        end else if (port[slice].size() > 0) begin
          presented[slice] = port[slice].pop_front();
          present[slice] = 1'b1;
        end
      end
      req_valid[slice] <= present[slice];
      req_op[2*slice +: 2] <= presented[slice].op;
      req_index[20*slice +: 20] <= presented[slice].index;
      req_tag[8*slice +: 8] <= presented[slice].tag;
    end

    // Jobs
    if (job_valid && job_held)
      check(job_addr == held_job_addr, "job changed while waiting");
    job_held = job_valid && !job_ready;
    held_job_addr = job_addr;
    if (job_valid && job_ready) begin
      job_result_t result;
      int          slice;
      slice = int'(job_slice);
      check(job_credit_free[slice], $sformatf("job to slice %0d without a credit", slice));
      result.due = cycle + 42 + ($urandom % 12);
      result.id = job_id;
      result.mac = mac_of(job_line, job_counter, job_addr, job_level);
      if (jobs == corrupt_job)
        result.mac = result.mac ^ 28'h1;
      job_results[slice].push_back(result);
      credit_due[slice] = cycle + 2 + ($urandom % 14);
      job_credit_free[slice] <= 1'b0;
      jobs++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (!job_credit_free[slice] && credit_due[slice] <= cycle && !(job_valid && job_ready && int'(job_slice) == slice))
        job_credit_free[slice] <= 1'b1;
      done_valid[slice] <= 1'b0;
      if (job_results[slice].size() > 0 && job_results[slice][0].due <= cycle) begin
        job_result_t result;
        result = job_results[slice].pop_front();
        done_valid[slice] <= 1'b1;
        done_id[8*slice +: 8] <= result.id;
        done_mac[28*slice +: 28] <= result.mac;
      end
    end
    job_ready <= job_valid && (($urandom % 100) < job_ready_percent);

    // Downstream requests
    if (dnq_valid && dnq_held)
      check(dnq_addr == held_dnq_addr, "downstream request changed while waiting");
    dnq_held = dnq_valid && !dnq_ready;
    held_dnq_addr = dnq_addr;
    if (dnq_valid && dnq_ready) begin
      channel_t request;
      request.due = cycle + 2 + ($urandom % channel_delay);
      request.write = dnq_write;
      request.tag = dnq_tag;
      request.addr = dnq_addr;
      request.mac = dnq_mac;
      request.line = dnq_line;
      check(dnq_tag[7], "node request tag without bit 7");
      // A request that waited in the output register through the reset is new, the rest replay in order.
      for (int position = 0; position < lost.size(); position++) begin
        if (lost[position].write == dnq_write && lost[position].addr == dnq_addr && lost[position].tag == dnq_tag) begin
          check(position == 0, $sformatf("replay of %08h out of order, %0d earlier ones pending", dnq_addr, position));
          lost.delete(position);
          replay_checked++;
          break;
        end
      end
      if (dnq_write) begin
        int          level;
        int          slice;
        int unsigned index;
        writes++;
        decode(dnq_addr, level, slice, index);
        if (level == 0) begin
          check(resign_expect.exists(dnq_addr), $sformatf("leaf write %08h outside a re-sign", dnq_addr));
          if (resign_expect.exists(dnq_addr)) begin
            logic [511:0] content;
            logic [27:0]  mac;
            dram_read(dnq_addr, content, mac);
            if (resign_zero[dnq_addr])
              check(dnq_line == '0, $sformatf("re-signed leaf %08h with zero counter not zero", dnq_addr));
            else
              check(dnq_line == content, $sformatf("re-signed leaf %08h changed", dnq_addr));
            check(dnq_mac == mac_of(dnq_line, resign_expect[dnq_addr], dnq_addr, 3'd1), $sformatf("re-signed leaf %08h MAC", dnq_addr));
            resign_expect.delete(dnq_addr);
            resign_writes++;
          end
        end
      end else begin
        reads++;
        check(!read_forbidden, $sformatf("read %08h of a tree under zero counters", dnq_addr));
        check(!read_open[dnq_tag], $sformatf("tag %02h reused while open", dnq_tag));
        read_open[dnq_tag] = 1'b1;
      end
      channel.push_back(request);
    end
    dnq_ready <= !channel_reset && (($urandom % 100) < dn_ready_percent);

    // Channel acceptance, acknowledges and responses
    if (!channel_reset && channel.size() > 0 && channel[0].due <= cycle) begin
      channel_t request;
      request = channel.pop_front();
      if (request.write) begin
        mem_line[request.addr] = request.line;
        mem_mac[request.addr] = request.mac;
      end else begin
        request.due = cycle + 30 + ($urandom % 60);
        dram_read(request.addr, request.line, request.mac);
        responses.push_back(request);
      end
      accept_due.push_back(cycle + 1 + ($urandom % 3));
    end
    dnq_accept <= 1'b0;
    if (accept_due.size() > 0 && accept_due[0] <= cycle) begin
      void'(accept_due.pop_front());
      dnq_accept <= 1'b1;
    end
    rsp_valid <= 1'b0;
    if (!channel_reset && cycle >= last_response + 2) begin
      for (int position = 0; position < responses.size(); position++) begin
        if (responses[position].due <= cycle) begin
          rsp_valid <= 1'b1;
          rsp_tag <= responses[position].tag;
          rsp_line <= responses[position].line;
          rsp_mac <= responses[position].mac;
          read_open[responses[position].tag] = 1'b0;
          responses.delete(position);
          last_response = cycle;
          break;
        end
      end
    end
  end

  // TEST STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      stimulus[slice].delete();
      port[slice].delete();
      expected[slice].delete();
      done_due[slice].delete();
      done_index[slice].delete();
      in_flight[slice] = 0;
      present[slice] = 1'b0;
      next_tag[slice] = '0;
      job_results[slice].delete();
      accepted_at[slice].delete();
    end
    channel.delete();
    responses.delete();
    accept_due.delete();
    lost.delete();
    for (int tag = 0; tag < 256; tag++)
      read_open[tag] = 1'b0;
    model.delete();
    roots_zero = 1'b1;
    for (int root = 0; root < 16; root++)
      roots[root] = '0;
    wait_cycles(4);
    rst_n = 1'b1;
  endtask

  task automatic wait_init();
    int count;
    count = 0;
    while (req_ready == '0 && count < 1000) begin
      @(posedge clk);
      count++;
    end
    check(count <= INIT_LIMIT, $sformatf("initialization took %0d cycles", count));
    check(req_ready == 4'hf, "req_ready after initialization");
  endtask

  task automatic load_roots(input bit random);
    for (int root = 0; root < 16; root++)
      roots[root] = random ? {$urandom, $urandom} & 64'h0000_00ff_ffff_ffff : 64'd0;
    roots_zero = !random;
    @(negedge clk);
    for (int root = 0; root < 8; root++)
      cfg_roots[64*root +: 64] = roots[root];
    cfg_roots_lo = 1'b1;
    @(negedge clk);
    cfg_roots_lo = 1'b0;
    for (int root = 0; root < 8; root++)
      cfg_roots[64*root +: 64] = roots[8 + root];
    cfg_roots_hi = 1'b1;
    @(negedge clk);
    cfg_roots_hi = 1'b0;
  endtask

  // Feeds the stimulus and waits until every request is answered and DONE, and the cache is idle.
  function automatic bit traffic_busy();
    for (int slice = 0; slice < 4; slice++)
      if (stimulus[slice].size() > 0 || in_flight[slice] > 0 || present[slice])
        return 1'b1;
    return !idle || channel.size() > 0 || responses.size() > 0;
  endfunction

  task automatic drain(input bit fail, input int limit);
    int count;
    feed_fail = fail;
    count = 0;
    @(negedge clk);
    while (traffic_busy() && count < limit) begin
      @(negedge clk);
      count++;
    end
    check(count < limit, $sformatf("traffic did not drain in %0d cycles", limit));
    feed_fail = 1'b0;
  endtask

  function automatic logic [19:0] spread_leaf(input int unsigned random);
    int unsigned l3;
    int unsigned l2;
    int unsigned l1;
    int unsigned leaf;
    l3 = random % 4;
    l2 = (random >> 2) % 4;
    l1 = (random >> 4) % 4;
    leaf = (random >> 6) % 8;
    return 20'((l3 << 18) | (l2 << 12) | (l1 << 6) | leaf);
  endfunction

  task automatic random_traffic(input int count, input int inc_percent);
    for (int request = 0; request < count; request++) begin
      int slice;
      slice = $urandom % 4;
      issue(slice, (($urandom % 100) < inc_percent) ? 2'd1 : 2'd0, spread_leaf($urandom));
    end
  endtask

  task automatic channel_restart();
    channel_reset = 1'b1;
    @(negedge clk);
    // Requests taken by the queue and not yet accepted at dn_req_ are lost in order.
    for (int position = 0; position < channel.size(); position++)
      lost.push_back(channel[position]);
    for (int position = 0; position < channel.size(); position++)
      if (!channel[position].write)
        read_open[channel[position].tag] = 1'b0;
    channel.delete();
    for (int position = 0; position < responses.size(); position++)
      read_open[responses[position].tag] = 1'b0;
    responses.delete();
    wait_cycles(20);
    while (accept_due.size() > 0)
      @(negedge clk);
    @(negedge clk);
    channel_reset = 1'b0;
    mc_restart = 1'b1;
    @(negedge clk);
    mc_restart = 1'b0;
  endtask

  // TESTS
  task automatic test_zero();
    // Cold GETs on a zero tree install zero lines without reading.
    read_forbidden = 1'b1;
    for (int request = 0; request < 400; request++)
      issue($urandom % 4, 2'd0, spread_leaf($urandom));
    drain(1'b0, 200000);
    check(reads == 0 && writes == 0, $sformatf("zero tree GETs made %0d reads and %0d writes", reads, writes));
    read_forbidden = 1'b0;
    random_traffic(3000, 50);
    drain(1'b0, 2000000);
    check(writes > 0 && reads > 0, $sformatf("victims %0d writes, %0d reads", writes, reads));
  endtask

  // Latency of one request on an idle engine, from acceptance to answer.
  task automatic probe(input string label, input logic [1:0] op, input logic [19:0] leaf);
    longint total_before;
    total_before = latency_total;
    issue(0, op, leaf);
    drain(1'b0, 20000);
    $display("node_tb probe %s: %0d cycles", label, latency_total - total_before);
  endtask

  task automatic test_walk();
    load_roots(1'b1);
    probe("cold walk GET", 2'd0, 20'h4_1_1_09);
    probe("resident GET", 2'd0, 20'h4_1_1_0a);
    probe("resident INC", 2'd1, 20'h4_1_1_0a);
    probe("L1 miss GET", 2'd0, 20'h4_1_2_0a);
    random_traffic(4000, 40);
    drain(1'b0, 2000000);
    check(reads > 100, $sformatf("walks made %0d reads", reads));
  endtask

  task automatic corrupt(input logic [29:0] addr, input bit mac_only);
    logic [511:0] content;
    logic [27:0]  mac;
    dram_read(addr, content, mac);
    if (mac_only)
      mac = mac ^ 28'h0000400;
    else
      content[300] = !content[300];
    mem_line[addr] = content;
    mem_mac[addr] = mac;
  endtask

  // Issues one request on slice 0 and waits for its answer.
  task automatic single(input logic [1:0] op, input logic [19:0] leaf, input bit fail);
    issue(0, op, leaf);
    drain(fail, 20000);
  endtask

  task automatic test_fail();
    logic [19:0]  leaf;
    logic [511:0] content;
    logic [63:0]  counter;
    load_roots(1'b1);
    // L2 line of leaves 0x01xxx under slice 0
    leaf = 20'h0_1_0_05;
    initial_line(1, 0, int'(leaf >> 6), content, counter);
    check(counter != 0, "fail test needs a nonzero L2 counter");
    corrupt(tree_addr(2, 0, int'(leaf >> 12)), 1'b0);
    allow_event(2'd2, tree_addr(2, 0, int'(leaf >> 12)), 100);
    single(2'd0, leaf, 1'b1);
    single(2'd1, leaf, 1'b1);
    check(seen_events(2'd2, tree_addr(2, 0, int'(leaf >> 12))) >= 2, "tree_fail for each fetch of a bad L2 line");
    // Bad L1 MAC under a good L2
    leaf = 20'h0_2_0_07;
    corrupt(tree_addr(1, 0, int'(leaf >> 6)), 1'b1);
    allow_event(2'd2, tree_addr(1, 0, int'(leaf >> 6)), 100);
    single(2'd0, leaf, 1'b1);
    check(seen_events(2'd2, tree_addr(1, 0, int'(leaf >> 6))) >= 1, "tree_fail of a bad L1 line");
    // Bad L3 line fails the whole walk, and a sibling L1 under the same good L2 still works
    leaf = 20'h4_0_0_01;
    corrupt(tree_addr(3, 0, int'(leaf >> 18)), 1'b0);
    allow_event(2'd2, tree_addr(3, 0, int'(leaf >> 18)), 100);
    single(2'd1, leaf, 1'b1);
    check(seen_events(2'd2, tree_addr(3, 0, int'(leaf >> 18))) >= 1, "tree_fail of a bad L3 line");
    single(2'd1, 20'h0_2_1_07, 1'b0);
    single(2'd0, 20'h0_2_1_07, 1'b0);
    // Other slices see none of it
    random_traffic(600, 40);
    for (int slice = 0; slice < 4; slice++)
      for (int position = 0; position < stimulus[slice].size(); position++)
        if (slice == 0)
          stimulus[slice][position].index[19:18] = 2'd3;
    drain(1'b0, 1000000);
  endtask

  task automatic test_overflow();
    logic [19:0] leaf;
    logic [29:0] bad_leaf;
    // Zero tree: one L1 line of slice 1, every slot once, then one slot up to a rebase and a re-sign
    leaf = 20'h0_3_2_00;
    for (int slot = 0; slot < 64; slot++)
      issue(1, 2'd1, leaf + 20'(slot));
    drain(1'b0, 200000);
    for (int step = 0; step < 126; step++)
      issue(1, 2'd1, leaf + 20'd5);
    drain(1'b0, 400000);
    check(counter_of(model_line(1, int'(leaf >> 6)), 5) == 64'd127, "set-up of the rebase");
    bad_leaf = tree_addr(0, 1, int'(leaf) + 9);
    corrupt(bad_leaf, 1'b0);
    allow_event(2'd2, bad_leaf, 1);
    done_hold = 1'b1;
    for (int step = 0; step < 4; step++)
      issue(1, 2'd1, leaf + 20'd5);
    wait_cycles(1000);
    // The re-sign waits for every DONE, so no leaf is written while they are held.
    check(resign_writes == 0, "re-sign started before the DONEs");
    done_hold = 1'b0;
    drain(1'b0, 400000);
    check(seen_events(2'd3, tree_addr(0, 1, int'(leaf) + 5)) == 1, "one rebase_fail for the overflowing leaf");
    check(seen_events(2'd2, bad_leaf) == 1, "tree_fail for the bad leaf");
    check(resign_writes == 63 && resign_expect.size() == 1, $sformatf("re-sign wrote %0d leaves, %0d left", resign_writes, resign_expect.size()));
    // Every counter of the line is still served
    for (int slot = 0; slot < 64; slot += 7)
      issue(1, 2'd0, leaf + 20'(slot));
    drain(1'b0, 100000);
  endtask

  task automatic test_upper();
    logic [19:0] hot;
    // Zero tree: one dirty L1 line evicted from its set over and over until its L2 slot overflows.
    // The hot leaf's own slot in that L1 line overflows first, after 128 INCs.
    hot = 20'h0_0_0_03;
    allow_event(2'd3, tree_addr(1, 2, 0), 1);
    for (int round = 0; round < 140; round++) begin
      issue(2, 2'd1, hot);
      for (int other = 1; other <= 4; other++)
        issue(2, 2'd0, 20'((other * 4) << 6) | 20'd1);
      drain(1'b0, 100000);
    end
    check(seen_events(2'd3, tree_addr(1, 2, 0)) == 1, "rebase_fail of the L1 line under the L2 overflow");
    check(seen_events(2'd3, tree_addr(0, 2, int'(hot))) == 1, "rebase_fail of the hot leaf under the L1 overflow");
    // Every L1 line under it fetches and checks against the new counters
    for (int other = 0; other <= 8; other++)
      issue(2, 2'd0, 20'((other * 4) << 6) | 20'd2);
    random_traffic(800, 50);
    drain(1'b0, 1000000);
  endtask

  task automatic test_restart();
    load_roots(1'b1);
    channel_delay = 24;
    for (int burst = 0; burst < 12; burst++) begin
      random_traffic(400, 50);
      wait_cycles(100 + ($urandom % 600));
      channel_restart();
    end
    drain(1'b0, 2000000);
    check(replay_checked > 0, $sformatf("%0d replayed requests checked", replay_checked));
  endtask

  task automatic test_invalidate();
    load_roots(1'b1);
    random_traffic(1000, 50);
    drain(1'b0, 1000000);
    // KEY or RANGE loaded: drop every line, then start an empty tree
    @(negedge clk);
    cfg_invalidate = 1'b1;
    @(negedge clk);
    cfg_invalidate = 1'b0;
    wait_cycles(2);
    check(!idle, "idle while invalidating");
    load_roots(1'b0);
    model.delete();
    mem_line.delete();
    mem_mac.delete();
    reads = 0;
    read_forbidden = 1'b1;
    for (int request = 0; request < 200; request++)
      issue($urandom % 4, 2'd0, spread_leaf($urandom));
    drain(1'b0, 200000);
    read_forbidden = 1'b0;
    // Reset in mid-traffic, then a request in the first cycle the port is ready
    random_traffic(400, 50);
    wait_cycles(500);
    reset_all();
    mem_line.delete();
    mem_mac.delete();
    wait_init();
    issue(3, 2'd1, 20'h1_2_3_04);
    random_traffic(400, 50);
    drain(1'b0, 1000000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "zero";
    void'($value$plusargs("corrupt_job=%d", corrupt_job));
    reset_all();
    wait_init();
    case (test_name)
      "zero":       test_zero();
      "walk":       test_walk();
      "fail":       test_fail();
      "overflow":   test_overflow();
      "upper":      test_upper();
      "restart":    test_restart();
      "invalidate": test_invalidate();
      default:      check(1'b0, {"unknown test ", test_name});
    endcase
    check(lost.size() == 0, $sformatf("%0d lost requests never replayed", lost.size()));
    check(offers_after_push > 0, "no request offered in the cycle after a GET or INC was taken");
    $display("node_tb %s: %0d answers (%0d fail), %0d jobs, %0d reads, %0d writes, %0d cycles",
             test_name, answers, fail_answers, jobs, reads, writes, cycle);
    if (answers > 0)
      $display("node_tb %s: answer latency %0d to %0d cycles, mean %0d, %0d replayed requests",
               test_name, latency_low, latency_high, latency_total / answers, replay_checked);
    $display("node_tb %s: %0d offers with a free place, %0d of them in the cycle after a GET or INC was taken",
             test_name, offers_checked, offers_after_push);
    if (failed == 0)
      $display("PASS node_tb %s (%0d checks)", test_name, passed);
    else
      $display("FAIL node_tb %s (%0d of %0d checks failed)", test_name, failed, passed + failed);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL node_tb %s: time limit", test_name);
    $finish;
  end

endmodule
