package mie_tb_pkg;

  import mie_tb_blake3_pkg::*;

  typedef logic [29:0] address_t;
  typedef logic [511:0] line_t;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_WRITE_DONE = 2'd2;
  localparam logic [1:0] KIND_CONFIG_DONE = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_POISON = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] EVENT_MAC_FAIL = 2'd1;
  localparam logic [1:0] EVENT_TREE_FAIL = 2'd2;
  localparam logic [1:0] EVENT_REBASE_FAIL = 2'd3;

  localparam int LEVEL_DATA = 0;
  localparam int LEVEL_LEAF = 1;
  localparam int LEVEL_L1 = 2;
  localparam int LEVEL_L2 = 3;
  localparam int LEVEL_L3 = 4;

  localparam int REGISTER_KEY = 0;
  localparam int REGISTER_RANGE = 1;
  localparam int REGISTER_ROOTS_LO = 2;
  localparam int REGISTER_ROOTS_HI = 3;

  // Offsets of the upper levels inside the tree region
  localparam logic [29:0] L1_OFFSET = 30'h0040_0000;
  localparam logic [29:0] L2_OFFSET = 30'h0041_0000;
  localparam logic [29:0] L3_OFFSET = 30'h0041_0400;
  localparam logic [29:0] TREE_END = 30'h0041_0410;

  localparam int CORE_RESET_GRACE = 4;    // clk_core edges from the pin to the synchronized reset
  localparam int MC_RESET_GRACE = 4;      // clk_mc edges, likewise
  localparam int INIT_CYCLES = 300;

  // RUN CONTROL
  bit failed;
  int failures;
  string first_failure;
  realtime core_period;

  function automatic void fail(input string reason);
    if (failures < 20) begin
      $display("[%0t] BENCH FAIL %s", $realtime, reason);
    end
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
    failed = 1;
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Line followed by +trace=ADDRESS
  bit trace_on;
  logic [29:0] trace_address;

  function automatic void trace(input logic [29:0] address, input string text);
    if (trace_on && address == trace_address) begin
      note($sformatf("trace %h: %s", address, text));
    end
  endfunction

  function automatic int cycles_between(input realtime start, input realtime stop);
    real cycles;
    int whole;
    cycles = (stop - start) / core_period;
    whole = int'(cycles);
    if (real'(whole) < cycles - 0.001) begin
      whole++;
    end
    if (real'(whole) > cycles + 0.999) begin
      whole--;
    end
    return whole;
  endfunction

  // RANDOM PATTERNS
  logic [63:0] dram_seed;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom;
    end
    return line;
  endfunction

  // TREE LINE FORMAT
  function automatic logic [6:0] delta_of(input line_t line, input int slot);
    return line[64 + 7*slot +: 7];
  endfunction

  function automatic logic [63:0] counter_of(input line_t line, input int slot);
    return line[63:0] + 64'(delta_of(line, slot));
  endfunction

  function automatic logic [6:0] min_delta(input line_t line);
    /* verilator no_inline_task */
    logic [6:0] smallest;
    smallest = 7'd127;
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      if (delta_of(line, k) < smallest) begin
        smallest = delta_of(line, k);
      end
    end
    return smallest;
  endfunction

  function automatic logic [63:0] max_counter(input line_t line);
    /* verilator no_inline_task */
    logic [63:0] largest;
    largest = counter_of(line, 0);
    /* verilator unroll_disable */
    for (int k = 1; k < 64; k++) begin
      if (counter_of(line, k) > largest) begin
        largest = counter_of(line, k);
      end
    end
    return largest;
  endfunction

  // Raising this slot needs a re-sign first
  function automatic bit raise_needs_resign(input line_t line, input int slot);
    return delta_of(line, slot) == 7'd127 && min_delta(line) == 7'd0;
  endfunction

  function automatic line_t raise_counter(input line_t line, input int slot);
    /* verilator no_inline_task */
    line_t result;
    logic [6:0] smallest;
    result = line;
    if (delta_of(result, slot) == 7'd127) begin
      smallest = min_delta(result);
      result[63:0] = result[63:0] + 64'(smallest);
      /* verilator unroll_disable */
      for (int k = 0; k < 64; k++) begin
        result[64 + 7*k +: 7] = delta_of(result, k) - smallest;
      end
    end
    result[64 + 7*slot +: 7] = delta_of(result, slot) + 7'd1;
    return result;
  endfunction

  // CHANNEL KNOBS AND OBSERVATIONS
  int channel_ready_percent;       // dn_req_ready high in this share of cycles
  int channel_gap_percent;         // dn_rsp_ idle cycles before a beat
  bit channel_reorder;             // answer due reads in random order
  bit channel_hold_tree_writes;    // keep a tree line write waiting at dn_req_
  realtime channel_read_latency;   // from a read's acceptance to its response
  realtime channel_tree_delay;     // added to the read latency of tree lines
  int channel_beat_gap;            // idle cycles between the two beats of a response
  int channel_write_stall;         // cycles dn_req_ready stays low after beat 0 of a write
  bit channel_tree_write_waiting;
  int channel_reads_outstanding;
  realtime last_write_beat0_time;
  realtime last_write_end_time;
  realtime last_read_accept_time;
  address_t last_read_address;
  realtime last_response_start_time;
  int home_gap_percent;            // idle cycles before an up_req_ beat
  int response_ready_percent;      // up_rsp_ready high in this share of cycles

  // SHARED RECORDS
  typedef struct {
    line_t data;
    bit any_data;          // a re-sign of a line whose content was lost with a core reset
    bit protect;
    logic [255:0] key;
    logic [63:0] counter;
    bit optional;          // may be lost, a core reset came first
    bit resign;
    int epoch;
  } write_expect_t;

  typedef struct {
    bit busy;
    logic [1:0] opcode;
    address_t address;
    int slice;
    bit ordered;           // protected data request, answered in arrival order within its slice
    longint serial;
    logic [1:0] status;
    int beats;
    realtime accept_time;
    int id;
  } pending_t;

  typedef struct {
    logic [1:0] opcode;
    address_t address;
    line_t data;
    int expect_status;     // -1: the model decides
    bit expect_failure;    // a write refused by a failed tree check
    int id;
  } request_t;

  // EPOCHS
  // An epoch runs from a reset or a key or range load to the next one, and its counters start empty.
  class epoch_t;
    int number;
    logic [255:0] key;
    bit key_loaded;
    logic [1:0] region;
    logic [28:0] range_lines;
    logic [6:0] tree_base;
    logic [63:0] roots [16];
    bit fresh;
    line_t leaf [address_t];              // leaf lines as the arrival order predicts them
    logic [63:0] counter_seen [address_t]; // counter of the latest data write seen downstream
    line_t upper [address_t];             // L1 to L3 lines as their children's writes imply
    logic [63:0] resign_mask [address_t];
    logic [63:0] resign_base [address_t];
    bit resign_finished [address_t];      // the next raise is the one that overflowed
    bit written [address_t];              // tree lines written downstream

    function new(input int value);
      number = value;
      key = '0;
      key_loaded = 0;
      region = '0;
      range_lines = '0;
      tree_base = '0;
      fresh = 1;
      for (int i = 0; i < 16; i++) begin
        roots[i] = '0;
      end
    endfunction

    function bit protects(input address_t address);
      return key_loaded && range_lines != 0 && address[29:28] == region && {1'b0, address[27:0]} < range_lines;
    endfunction

    function bit in_tree(input address_t address);
      return key_loaded && range_lines != 0 && address[29:23] == tree_base;
    endfunction

    function address_t tree_origin();
      return {tree_base, 23'd0};
    endfunction

    function address_t leaf_address(input address_t data_address);
      return tree_origin() + {data_address[27:8], data_address[1:0]};
    endfunction

    function address_t data_address(input int slice, input logic [19:0] leaf_index, input int slot);
      logic [25:0] local_index;
      local_index = {leaf_index, 6'(slot)};
      return {region, local_index, 2'(slice)};
    endfunction

    function logic [63:0] data_counter(input address_t address);
      address_t leaf_line;
      leaf_line = leaf_address(address);
      if (!leaf.exists(leaf_line)) begin
        return '0;
      end
      return counter_of(leaf[leaf_line], int'(address[7:2]));
    endfunction
  endclass

  // BENCH MODEL
  class model_t;

    function new();
      dram_seed = {$urandom, $urandom};
      epoch_count = 0;
      current = null;
      previous = null;
      start_epoch(0);
      writes_expected = 0;
      writes_seen = 0;
      resign_writes_seen = 0;
      tree_writes_seen = 0;
      tree_reads_seen = 0;
      for (int i = 0; i < 5; i++) begin
        tree_level_reads[i] = 0;
      end
      resign_count = 0;
      upper_resign_count = 0;
      events_lost = 0;
      events_total = 0;
      serial_count = 0;
      pending_count = 0;
      config_pending = 0;
      completed_lines = 0;
      completed_reads = 0;
      completed_writes = 0;
      completed_configs = 0;
      poisoned_reads = 0;
      error_responses = 0;
      last_response_time = 0;
      last_data_latency = 0;
      last_status_latency = 0;
      last_accept_to_status = 0;
      request_count = 0;
      home_busy = 0;
      core_in_reset = 0;
      last_accept_time = 0;
      /* verilator unroll_disable */
      for (int tag = 0; tag < 256; tag++) begin
        pending[tag].busy = 0;
      end
    endfunction

    // DRAM
    line_t dram_data [address_t];
    logic [27:0] dram_mac [address_t];

    function line_t arbitrary_line(input address_t address);
      line_t line;
      logic [63:0] state;
      state = mix64(dram_seed ^ 64'(address));
      for (int i = 0; i < 8; i++) begin
        state = mix64(state);
        line[64*i +: 64] = state;
      end
      return line;
    endfunction

    function line_t dram_line(input address_t address);
      if (dram_data.exists(address)) begin
        return dram_data[address];
      end
      return arbitrary_line(address);
    endfunction

    function logic [27:0] dram_line_mac(input address_t address);
      if (dram_mac.exists(address)) begin
        return dram_mac[address];
      end
      return 28'(mix64(dram_seed ^ 64'(address) ^ 64'h5A5A_0000_0000));
    endfunction

    // CURRENT AND PREVIOUS EPOCH
    epoch_t current;
    epoch_t previous;
    int epoch_count;
    realtime epoch_start_time;

    function void start_epoch(input bit keep_config);
      epoch_t next;
      epoch_count++;
      next = new(epoch_count);
      if (keep_config && current != null) begin
        next.key = current.key;
        next.key_loaded = current.key_loaded;
        next.region = current.region;
        next.range_lines = current.range_lines;
        next.tree_base = current.tree_base;
        next.roots = current.roots;
      end
      previous = current;
      current = next;
      epoch_start_time = $realtime;
    endfunction

    function epoch_t epoch_by_number(input int number);
      if (current != null && current.number == number) begin
        return current;
      end
      if (previous != null && previous.number == number) begin
        return previous;
      end
      return null;
    endfunction

    // DATA LINE MODEL
    line_t line_data [address_t];            // latest content in arrival order
    line_t line_alternatives [address_t][$]; // possible contents after a core reset lost writes
    bit line_tampered [address_t];

    function line_t expected_content(input address_t address);
      if (line_data.exists(address)) begin
        return line_data[address];
      end
      return dram_line(address);
    endfunction

    // DOWNSTREAM WRITE EXPECTATIONS
    write_expect_t write_queue [address_t][$];
    int writes_expected;
    int writes_seen;
    int resign_writes_seen;
    int tree_writes_seen;
    int tree_reads_seen;
    int tree_level_reads [5];
    int resign_count;
    int upper_resign_count;
    int tree_line_writes [address_t];
    int tree_line_reads [address_t];

    function void expect_write(input address_t address, input write_expect_t entry);
      write_queue[address].push_back(entry);
      writes_expected++;
    endfunction

    // SIDE BAND EXPECTATIONS
    int events_required [logic [31:0]];
    int events_seen [logic [31:0]];
    bit events_allowed [logic [31:0]];
    bit events_lost;
    int events_total;

    function void require_event(input logic [1:0] kind, input address_t address);
      logic [31:0] key;
      key = {kind, address};
      if (events_required.exists(key)) begin
        events_required[key]++;
      end else begin
        events_required[key] = 1;
      end
    endfunction

    function void allow_event(input logic [1:0] kind, input address_t address);
      events_allowed[{kind, address}] = 1;
    endfunction

    function void event_seen(input logic [1:0] kind, input address_t address, input bit lost);
      logic [31:0] key;
      key = {kind, address};
      events_total++;
      if (lost) begin
        events_lost = 1;
      end
      if (kind == 2'd0) begin
        fail($sformatf("side-band event kind 0 at %h", address));
        return;
      end
      if (!events_required.exists(key) && !events_allowed.exists(key)) begin
        if (kind == EVENT_MAC_FAIL) begin
          fail($sformatf("unexpected mac_fail at %h, whose counter is %0d and whose memory copy is %s", address,
                         current.data_counter(address), line_tampered.exists(address) ? "tampered" : "as written"));
        end else begin
          fail($sformatf("unexpected side-band event %0d at %h", kind, address));
        end
        return;
      end
      if (events_seen.exists(key)) begin
        events_seen[key]++;
      end else begin
        events_seen[key] = 1;
      end
      trace(address, $sformatf("side-band event %0d%s", kind, lost ? " after a loss" : ""));
    endfunction

    function void check_events();
      foreach (events_required[key]) begin
        if (!events_seen.exists(key) && !events_lost) begin
          fail($sformatf("side-band event %0d at %h never came", key[31:30], key[29:0]));
        end
      end
      foreach (events_required[key]) begin
        events_allowed[key] = 1;
      end
      events_required.delete();
    endfunction

    // UPSTREAM SCOREBOARD

    pending_t pending [256];
    line_t candidates [256][$];
    int slice_order [4][$];
    longint serial_count;
    int pending_count;
    int config_pending;
    int completed_lines;
    int completed_reads;
    int completed_writes;
    int completed_configs;
    int poisoned_reads;
    int error_responses;
    realtime last_response_time;

    // Latency of the latest read, from the last dn_rsp_ beat of its address
    realtime response_end_time [address_t];
    int last_data_latency;
    int last_status_latency;
    int last_accept_to_status;

    // HOME AGENT REQUESTS

    request_t request_queue [$];
    int request_count;
    bit home_busy;
    realtime last_accept_time;
    realtime accept_time_by_id [int];

    function void queue_request(input request_t request);
      request_queue.push_back(request);
    endfunction

    function request_t make_request(input logic [1:0] opcode, input address_t address, input line_t data);
      request_t request;
      request.opcode = opcode;
      request.address = address;
      request.data = data;
      request.expect_status = -1;
      request.expect_failure = 0;
      request_count++;
      request.id = request_count;
      return request;
    endfunction

    function bit bench_idle();
      return request_queue.size() == 0 && !home_busy && pending_count == 0;
    endfunction

    // MODEL OF A WRITE IN ARRIVAL ORDER
    function logic [63:0] model_write(input address_t address);
      address_t leaf_line;
      line_t leaf;
      int slot;
      logic [63:0] new_base;
      write_expect_t entry;
      leaf_line = current.leaf_address(address);
      slot = int'(address[7:2]);
      // An if, not a conditional: Verilator reads both arms, and reading a missing key inserts the
      // array's default, which a randomized start makes random.
      leaf = '0;
      if (current.leaf.exists(leaf_line)) begin
        leaf = current.leaf[leaf_line];
      end

      if (raise_needs_resign(leaf, slot)) begin
        new_base = max_counter(leaf) + 64'd1;
        require_event(EVENT_REBASE_FAIL, address);
        resign_count++;
        /* verilator unroll_disable */
        for (int k = 0; k < 64; k++) begin
          address_t member;
          member = current.data_address(int'(address[1:0]), address[27:8], k);
          if (!current.protects(member)) begin
            continue;
          end
          if (line_tampered.exists(member) && counter_of(leaf, k) != 0) begin
            require_event(EVENT_MAC_FAIL, member);
            continue;
          end
          entry.data = expected_content(member);
          entry.any_data = line_alternatives.exists(member);
          entry.protect = 1;
          entry.key = current.key;
          entry.counter = new_base;
          entry.optional = 0;
          entry.resign = 1;
          entry.epoch = current.number;
          expect_write(member, entry);
        end
        leaf = '0;
        leaf[63:0] = new_base;
      end

      leaf = raise_counter(leaf, slot);
      current.leaf[leaf_line] = leaf;
      return counter_of(leaf, slot);
    endfunction

    // KEY and RANGE drop every cached tree line, so the counters start again from the roots
    function void apply_config(input int register, input line_t data);
      if (!current.fresh && (register == REGISTER_KEY || register == REGISTER_RANGE)) begin
        start_epoch(1);
      end
      case (register)
        REGISTER_KEY: begin
          current.key = data[255:0];
          current.key_loaded = 1;
        end
        REGISTER_RANGE: begin
          current.region = data[1:0];
          current.range_lines = data[60:32];
          current.tree_base = data[102:96];
        end
        REGISTER_ROOTS_LO: begin
          for (int i = 0; i < 8; i++) begin
            current.roots[i] = data[64*i +: 64];
          end
        end
        default: begin
          for (int i = 0; i < 8; i++) begin
            current.roots[8+i] = data[64*i +: 64];
          end
        end
      endcase
    endfunction

    function void accept_request(input request_t request, input int tag);
      pending_t entry;
      write_expect_t write_entry;
      line_t content;
      if (pending[tag].busy) begin
        fail($sformatf("home agent reused busy tag %0d", tag));
      end
      serial_count++;
      entry.busy = 1;
      entry.opcode = request.opcode;
      entry.address = request.address;
      entry.slice = int'(request.address[1:0]);
      entry.ordered = 0;
      entry.serial = serial_count;
      entry.status = STATUS_OK;
      entry.beats = 0;
      entry.accept_time = $realtime;
      entry.id = request.id;
      candidates[tag].delete();
      last_accept_time = $realtime;
      accept_time_by_id[request.id] = $realtime;
      trace(request.address, $sformatf("accepted opcode %0d tag %0d data %h", request.opcode, tag, request.data[31:0]));

      case (request.opcode)
        OP_READ: begin
          current.fresh = 0;
          entry.ordered = current.protects(request.address);
          if (line_alternatives.exists(request.address)) begin
            candidates[tag] = line_alternatives[request.address];
          end else begin
            candidates[tag].push_back(expected_content(request.address));
          end
          if (entry.ordered && line_tampered.exists(request.address) &&
              current.data_counter(request.address) != 0) begin
            entry.status = STATUS_POISON;
            require_event(EVENT_MAC_FAIL, request.address);
          end
        end
        OP_WRITE: begin
          current.fresh = 0;
          entry.ordered = current.protects(request.address);
          if (request.expect_failure) begin
            entry.status = STATUS_ERROR;
          end else if (core_in_reset) begin
            // Taken while the reset was reaching the port, so the write may be lost
            if (!line_alternatives.exists(request.address)) begin
              line_alternatives[request.address].push_back(expected_content(request.address));
            end
            line_alternatives[request.address].push_back(request.data);
            line_data[request.address] = request.data;
            write_entry.data = request.data;
            write_entry.any_data = 0;
            write_entry.protect = 0;
            write_entry.key = '0;
            write_entry.counter = '0;
            write_entry.optional = 1;
            write_entry.resign = 0;
            write_entry.epoch = current.number;
            write_queue[request.address].push_back(write_entry);
          end else begin
            write_entry.counter = entry.ordered ? model_write(request.address) : '0;
            line_data[request.address] = request.data;
            line_alternatives.delete(request.address);
            line_tampered.delete(request.address);
            write_entry.data = request.data;
            write_entry.any_data = 0;
            write_entry.protect = entry.ordered;
            write_entry.key = current.key;
            write_entry.optional = 0;
            write_entry.resign = 0;
            write_entry.epoch = current.number;
            expect_write(request.address, write_entry);
          end
        end
        OP_CONFIG: begin
          if (request.address[3:0] <= 4'd3) begin
            apply_config(int'(request.address[3:0]), request.data);
          end else begin
            entry.status = STATUS_ERROR;
          end
          config_pending++;
        end
        default: begin
          entry.status = STATUS_ERROR;
        end
      endcase

      if (request.expect_status >= 0) begin
        entry.status = 2'(request.expect_status);
      end
      if (entry.ordered) begin
        slice_order[entry.slice].push_back(tag);
      end
      pending[tag] = entry;
      pending_count++;
    endfunction

    function void complete(input int tag);
      pending_t entry;
      entry = pending[tag];
      if (entry.ordered) begin
        if (slice_order[entry.slice].size() == 0 || slice_order[entry.slice][0] != tag) begin
          fail($sformatf("tag %0d answered out of arrival order in slice %0d", tag, entry.slice));
        end else begin
          void'(slice_order[entry.slice].pop_front());
        end
      end
      if (entry.opcode == OP_CONFIG) begin
        config_pending--;
      end
      pending[tag].busy = 0;
      pending_count--;
      candidates[tag].delete();
    endfunction

    function void check_config_order(input int tag, input logic [1:0] kind);
      pending_t entry;
      entry = pending[tag];
      if (config_pending == 0 && entry.opcode != OP_CONFIG) begin
        return;
      end
      /* verilator unroll_disable */
      for (int other = 0; other < 256; other++) begin
        if (!pending[other].busy || other == tag) begin
          continue;
        end
        if (pending[other].opcode == OP_CONFIG && pending[other].serial < entry.serial) begin
          fail($sformatf("tag %0d answered (kind %0d) before the config done of older tag %0d", tag, kind, other));
          return;
        end
        if (entry.opcode == OP_CONFIG && pending[other].serial < entry.serial && pending[other].opcode != OP_RESERVED) begin
          fail($sformatf("config done of tag %0d before the last response of older tag %0d", tag, other));
          return;
        end
      end
    endfunction

    function void response_beat(input logic [1:0] kind, input int tag, input logic [1:0] status,
                                          input logic [255:0] data, input bit last);
      pending_t entry;
      line_t survivors [$];
      entry = pending[tag];
      last_response_time = $realtime;
      if (!entry.busy) begin
        fail($sformatf("response kind %0d for tag %0d, which has no request outstanding", kind, tag));
        return;
      end
      trace(entry.address, $sformatf("response kind %0d tag %0d status %0d data %h", kind, tag, status, data[31:0]));
      check_config_order(tag, kind);

      case (kind)
        KIND_DATA: begin
          if (entry.opcode != OP_READ || entry.beats >= 2) begin
            fail($sformatf("read data for tag %0d, opcode %0d, beat %0d", tag, entry.opcode, entry.beats));
            return;
          end
          if (last != (entry.beats == 1)) begin
            fail($sformatf("read data beat %0d of tag %0d has last %0d", entry.beats, tag, last));
          end
          if (status != STATUS_OK) begin
            fail($sformatf("read data of tag %0d has status %0d", tag, status));
          end
          foreach (candidates[tag][i]) begin
            if (candidates[tag][i][256*entry.beats +: 256] == data) begin
              survivors.push_back(candidates[tag][i]);
            end
          end
          if (survivors.size() == 0 && candidates[tag].size() > 0) begin
            fail($sformatf("read data beat %0d of tag %0d at %h is %h, expected %h", entry.beats, tag,
                           entry.address, data, candidates[tag][0][256*entry.beats +: 256]));
          end
          candidates[tag] = survivors;
          if (entry.beats == 0 && response_end_time.exists(entry.address)) begin
            last_data_latency = cycles_between(response_end_time[entry.address], $realtime);
          end
          pending[tag].beats = entry.beats + 1;
        end
        KIND_STATUS: begin
          if (entry.opcode != OP_READ || entry.beats != 2) begin
            fail($sformatf("read status for tag %0d before its data (opcode %0d, %0d beats)", tag, entry.opcode, entry.beats));
            return;
          end
          if (!last || data != '0) begin
            fail($sformatf("read status of tag %0d has last %0d and data %h", tag, last, data));
          end
          if (status != entry.status) begin
            fail($sformatf("read of %h (tag %0d) has status %0d, expected %0d", entry.address, tag, status, entry.status));
          end
          if (status == STATUS_POISON) begin
            poisoned_reads++;
          end
          if (response_end_time.exists(entry.address)) begin
            last_status_latency = cycles_between(response_end_time[entry.address], $realtime);
          end
          last_accept_to_status = cycles_between(entry.accept_time, $realtime);
          completed_lines++;
          completed_reads++;
          complete(tag);
        end
        KIND_WRITE_DONE: begin
          if (entry.opcode != OP_WRITE) begin
            fail($sformatf("write done for tag %0d, opcode %0d", tag, entry.opcode));
            return;
          end
          if (!last || data != '0) begin
            fail($sformatf("write done of tag %0d has last %0d and data %h", tag, last, data));
          end
          if (status != entry.status) begin
            fail($sformatf("write of %h (tag %0d) has status %0d, expected %0d", entry.address, tag, status, entry.status));
          end
          if (status == STATUS_ERROR) begin
            error_responses++;
          end
          completed_lines++;
          completed_writes++;
          complete(tag);
        end
        default: begin
          if (entry.opcode != OP_CONFIG && entry.opcode != OP_RESERVED) begin
            fail($sformatf("config done for tag %0d, opcode %0d", tag, entry.opcode));
            return;
          end
          if (!last || data != '0) begin
            fail($sformatf("config done of tag %0d has last %0d and data %h", tag, last, data));
          end
          if (status != entry.status) begin
            fail($sformatf("config done of tag %0d (register %0d) has status %0d, expected %0d", tag,
                           entry.address[3:0], status, entry.status));
          end
          completed_configs++;
          complete(tag);
        end
      endcase
    endfunction

    // DOWNSTREAM WRITES
    function logic [27:0] expected_mac(input write_expect_t entry, input line_t data, input address_t address);
      if (!entry.protect) begin
        return '0;
      end
      return line_mac(entry.key, data, entry.counter, address, 3'(LEVEL_DATA));
    endfunction

    function string counter_hint(input write_expect_t entry, input line_t data, input address_t address,
                                           input logic [27:0] mac);
      logic [63:0] low;
      low = entry.counter > 400 ? entry.counter - 400 : 0;
      for (logic [63:0] c = low; c < entry.counter + 400; c++) begin
        if (line_mac(entry.key, data, c, address, 3'(LEVEL_DATA)) == mac) begin
          return $sformatf("signed with counter %0d", c);
        end
      end
      return "signed with no nearby counter";
    endfunction

    function void data_write(input address_t address, input line_t data, input logic [27:0] mac);
      write_expect_t entry;
      epoch_t owner;
      int queued;
      queued = 0;
      if (write_queue.exists(address)) begin
        queued = write_queue[address].size();
      end
      trace(address, $sformatf("downstream write data %h, %0d expected", data[31:0], queued));
      while (write_queue.exists(address) && write_queue[address].size() > 0) begin
        entry = write_queue[address][0];
        if ((entry.any_data || entry.data == data) && expected_mac(entry, data, address) == mac) begin
          void'(write_queue[address].pop_front());
          if (!entry.optional) begin
            writes_expected--;
          end
          writes_seen++;
          if (entry.resign) begin
            resign_writes_seen++;
          end
          owner = epoch_by_number(entry.epoch);
          if (entry.protect && owner != null) begin
            owner.counter_seen[address] = entry.counter;
          end
          return;
        end
        if (entry.optional) begin
          void'(write_queue[address].pop_front());
          continue;
        end
        if (entry.data != data && !entry.any_data) begin
          fail($sformatf("downstream write to %h carries other data than the next write expected (counter %0d%s)",
                         address, entry.counter, entry.resign ? ", re-sign" : ""));
        end else begin
          fail($sformatf("downstream write to %h has MAC %h, expected %h for counter %0d%s (%s)", address, mac,
                         expected_mac(entry, data, address), entry.counter, entry.resign ? ", re-sign" : "",
                         entry.protect ? counter_hint(entry, data, address, mac) : "unprotected"));
        end
        void'(write_queue[address].pop_front());
        if (!entry.optional) begin
          writes_expected--;
        end
        return;
      end
      fail($sformatf("downstream write to %h that no request explains", address));
    endfunction

    // TREE LINES
    // Level and parent of a tree line, or -1 for an address at no tree line
    function int tree_position(input epoch_t e, input address_t address, output address_t parent,
                                         output int slot, output int root);
      logic [29:0] offset;
      logic [29:0] index;
      int slice;
      offset = address - e.tree_origin();
      slice = int'(offset[1:0]);
      parent = '0;
      slot = 0;
      root = 0;
      if (offset < L1_OFFSET) begin
        index = offset >> 2;
        parent = e.tree_origin() + L1_OFFSET + {index[19:6], 2'(slice)};
        slot = int'(index[5:0]);
        return LEVEL_LEAF;
      end
      if (offset < L2_OFFSET) begin
        index = (offset - L1_OFFSET) >> 2;
        parent = e.tree_origin() + L2_OFFSET + {index[13:6], 2'(slice)};
        slot = int'(index[5:0]);
        return LEVEL_L1;
      end
      if (offset < L3_OFFSET) begin
        index = (offset - L2_OFFSET) >> 2;
        parent = e.tree_origin() + L3_OFFSET + {index[7:6], 2'(slice)};
        slot = int'(index[5:0]);
        return LEVEL_L2;
      end
      if (offset < TREE_END) begin
        index = (offset - L3_OFFSET) >> 2;
        root = slice * 4 + int'(index[1:0]);
        return LEVEL_L3;
      end
      return -1;
    endfunction

    // Checks the counters that an evicted leaf line carries against the data writes around it
    function bit leaf_content_plausible(input epoch_t e, input address_t address, input line_t content,
                                                  output string why);
      logic [29:0] offset;
      logic [19:0] leaf_index;
      int slice;
      address_t member;
      logic [63:0] low;
      logic [63:0] high;
      offset = address - e.tree_origin();
      leaf_index = offset[21:2];
      slice = int'(offset[1:0]);
      why = "";
      /* verilator unroll_disable */
      for (int k = 0; k < 64; k++) begin
        member = e.data_address(slice, leaf_index, k);
        if (!e.protects(member)) begin
          continue;
        end
        low = '0;
        if (e.counter_seen.exists(member)) begin
          low = e.counter_seen[member];
        end
        high = e.data_counter(member);
        if (counter_of(content, k) < low || counter_of(content, k) > high) begin
          why = $sformatf("leaf line %h gives line %h counter %0d, outside %0d to %0d", address, member,
                          counter_of(content, k), low, high);
          return 0;
        end
      end
      return 1;
    endfunction

    function bit upper_content_plausible(input epoch_t e, input address_t address, input line_t content,
                                                   output string why);
      line_t model;
      why = "";
      if (!e.upper.exists(address) || e.resign_mask.exists(address)) begin
        return 1;
      end
      model = e.upper[address];
      /* verilator unroll_disable */
      for (int k = 0; k < 64; k++) begin
        if (counter_of(content, k) < counter_of(model, k)) begin
          why = $sformatf("tree line %h gives slot %0d counter %0d below the %0d already used", address, k,
                          counter_of(content, k), counter_of(model, k));
          return 0;
        end
      end
      return 1;
    endfunction

    // Checks one tree line write against the epoch and commits it, or returns 0 when it does not fit
    function bit tree_write_fits(input epoch_t e, input address_t address, input line_t content,
                                           input logic [27:0] mac, output string why);
      address_t parent;
      int slot;
      int root;
      int level;
      line_t parent_line;
      logic [63:0] counter;
      logic [63:0] new_base;
      logic [63:0] mask;
      why = "";
      if (e == null || !e.in_tree(address)) begin
        why = $sformatf("write to %h outside the tree region", address);
        return 0;
      end
      level = tree_position(e, address, parent, slot, root);
      if (level < 0) begin
        why = $sformatf("write to %h in the tree region but at no tree line", address);
        return 0;
      end

      if (level == LEVEL_L3) begin
        counter = e.roots[root] + 64'd1;
        if (line_mac(e.key, content, counter, address, 3'(level)) != mac) begin
          why = $sformatf("L3 line %h MAC does not match root %0d raised to %0d", address, root, counter);
          return 0;
        end
        if (!upper_content_plausible(e, address, content, why)) begin
          return 0;
        end
        e.roots[root] = counter;
        e.written[address] = 1;
        return 1;
      end

      parent_line = '0;
      if (e.upper.exists(parent)) begin
        parent_line = e.upper[parent];
      end

      // Re-sign of the parent's children in progress
      if (e.resign_mask.exists(parent)) begin
        new_base = e.resign_base[parent];
        mask = e.resign_mask[parent];
        if (line_mac(e.key, content, new_base, address, 3'(level)) == mac && !mask[slot]) begin
          mask[slot] = 1'b1;
          if (&mask) begin
            parent_line = '0;
            parent_line[63:0] = new_base;
            e.upper[parent] = parent_line;
            e.resign_mask.delete(parent);
            e.resign_base.delete(parent);
            e.resign_finished[parent] = 1;
          end else begin
            e.resign_mask[parent] = mask;
          end
          e.written[address] = 1;
          return 1;
        end
        why = $sformatf("tree line %h written during the re-sign of %h without its new counter %0d", address,
                        parent, new_base);
        return 0;
      end

      // Ordinary raise of the parent counter
      if (!raise_needs_resign(parent_line, slot)) begin
        line_t raised;
        raised = raise_counter(parent_line, slot);
        counter = counter_of(raised, slot);
        if (line_mac(e.key, content, counter, address, 3'(level)) == mac) begin
          if (level == LEVEL_LEAF) begin
            if (!leaf_content_plausible(e, address, content, why)) begin
              return 0;
            end
          end else if (!upper_content_plausible(e, address, content, why)) begin
            return 0;
          end
          e.upper[parent] = raised;
          e.written[address] = 1;
          if (e.resign_finished.exists(parent)) begin
            require_event(EVENT_REBASE_FAIL, address);
            e.resign_finished.delete(parent);
          end
          // The next raise of this slot overflows and reports the line that owns it
          if (raise_needs_resign(raised, slot)) begin
            allow_event(EVENT_REBASE_FAIL, address);
          end
          return 1;
        end
      end

      // First write of a re-sign, when some slot of the parent is about to overflow
      /* verilator unroll_disable */
      for (int k = 0; k < 64; k++) begin
        if (raise_needs_resign(parent_line, k)) begin
          new_base = max_counter(parent_line) + 64'd1;
          if (line_mac(e.key, content, new_base, address, 3'(level)) == mac) begin
            mask = '0;
            mask[slot] = 1'b1;
            e.resign_mask[parent] = mask;
            e.resign_base[parent] = new_base;
            e.written[address] = 1;
            upper_resign_count++;
            return 1;
          end
          break;
        end
      end

      why = $sformatf("tree line %h (level %0d) MAC %h does not match its parent %h slot %0d raised to %0d",
                      address, level, mac, parent, slot, counter_of(raise_counter(parent_line, slot), slot));
      return 0;
    endfunction

    function void tree_write(input address_t address, input line_t content, input logic [27:0] mac);
      string why_current;
      string why_previous;
      tree_writes_seen++;
      if (tree_line_writes.exists(address)) begin
        tree_line_writes[address]++;
      end else begin
        tree_line_writes[address] = 1;
      end
      if (tree_write_fits(current, address, content, mac, why_current)) begin
        return;
      end
      if (previous != null && tree_write_fits(previous, address, content, mac, why_previous)) begin
        return;
      end
      fail(why_current);
    endfunction

    function bit in_any_tree(input address_t address);
      return (current != null && current.in_tree(address)) || (previous != null && previous.in_tree(address));
    endfunction

    function void downstream_write(input address_t address, input line_t data, input logic [27:0] mac);
      if (in_any_tree(address)) begin
        tree_write(address, data, mac);
      end else begin
        data_write(address, data, mac);
      end
    endfunction

    function void downstream_read(input address_t address);
      address_t parent;
      int slot;
      int root;
      int level;
      if (!in_any_tree(address)) begin
        return;
      end
      tree_reads_seen++;
      if (tree_line_reads.exists(address)) begin
        tree_line_reads[address]++;
      end else begin
        tree_line_reads[address] = 1;
      end
      if (current != null && current.in_tree(address)) begin
        level = tree_position(current, address, parent, slot, root);
        if (level < 0) begin
          fail($sformatf("downstream read of %h in the tree region but at no tree line", address));
          return;
        end
        tree_level_reads[level]++;
        if (current.written.exists(address)) begin
          return;
        end
      end
      // Reads published just before a reset belong to the epoch before it
      if (previous != null && previous.written.exists(address) && $realtime - epoch_start_time < 100ns) begin
        return;
      end
      fail($sformatf("downstream read of tree line %h, whose counter is still zero", address));
    endfunction

    // RESETS
    bit core_in_reset;

    function void core_reset_asserted();
      write_expect_t entry;
      foreach (write_queue[address]) begin
        trace(address, $sformatf("core reset with %0d writes expected", write_queue[address].size()));
      end
      core_in_reset = 1;
      foreach (write_queue[address]) begin
        if (write_queue[address].size() == 0) begin
          continue;
        end
        if (!line_alternatives.exists(address)) begin
          line_alternatives[address].push_back(dram_line(address));
        end
        for (int i = 0; i < write_queue[address].size(); i++) begin
          entry = write_queue[address][i];
          if (!entry.optional) begin
            writes_expected--;
          end
          entry.optional = 1;
          write_queue[address][i] = entry;
          if (!entry.any_data) begin
            line_alternatives[address].push_back(entry.data);
          end
        end
      end
      events_required.delete();
      start_epoch(0);
    endfunction

    function void core_reset_released();
      core_in_reset = 0;
      /* verilator unroll_disable */
      for (int tag = 0; tag < 256; tag++) begin
        pending[tag].busy = 0;
        candidates[tag].delete();
      end
      for (int slice = 0; slice < 4; slice++) begin
        slice_order[slice].delete();
      end
      pending_count = 0;
      config_pending = 0;
    endfunction

    // TAMPER HOOKS
    function void tamper_data(input address_t address, input int bit_index);
      line_t line;
      line = dram_line(address);
      line[bit_index] = ~line[bit_index];
      dram_mac[address] = dram_line_mac(address);
      dram_data[address] = line;
      line_data[address] = line;
      line_tampered[address] = 1;
    endfunction

    function void tamper_mac(input address_t address, input int bit_index);
      logic [27:0] mac;
      mac = dram_line_mac(address);
      mac[bit_index] = ~mac[bit_index];
      dram_data[address] = dram_line(address);
      dram_mac[address] = mac;
      line_tampered[address] = 1;
    endfunction

  endclass

  model_t model;

  function automatic void bench_init();
    failed = 0;
    failures = 0;
    first_failure = "";
    trace_on = $value$plusargs("trace=%h", trace_address);
    core_period = 1.0ns;
    model = new();
    channel_ready_percent = 100;
    channel_gap_percent = 0;
    channel_reorder = 0;
    channel_hold_tree_writes = 0;
    channel_read_latency = 60ns;
    channel_tree_delay = 0;
    channel_beat_gap = 0;
    channel_write_stall = 0;
    channel_tree_write_waiting = 0;
    channel_reads_outstanding = 0;
    last_write_beat0_time = 0;
    last_write_end_time = 0;
    last_read_accept_time = 0;
    last_read_address = '0;
    last_response_start_time = 0;
    home_gap_percent = 0;
    response_ready_percent = 100;
  endfunction

endpackage