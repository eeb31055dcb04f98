module mie_tb;

  import mie_tb_pkg::*;
  import mie_tb_blake3_pkg::*;

  localparam logic [6:0] TREE_BASE = 7'd40;
  localparam logic [28:0] FULL_RANGE = 29'h1000_0000;
  localparam realtime MC_HALF_PERIOD = 0.625ns;
  localparam realtime RESET_SKEW = 0.2ns;         // keeps reset edges off both clocks' edges
  localparam realtime SILENCE_LIMIT = 10us;
  localparam int WINDOW_CYCLES = 14000;

  // PORTS
  logic         clk_core;
  logic         clk_mc;
  logic         rst_core_n;
  logic         rst_mc_n;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic         up_req_valid;
  logic         up_req_ready;
  logic [1:0]   up_req_opcode;
  logic [7:0]   up_req_tag;
  logic [29:0]  up_req_addr;
  logic [255:0] up_req_data;
  logic         up_req_last;
  logic         up_rsp_valid;
  logic         up_rsp_ready;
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
  logic         core_armed;

  real period_ns;
  realtime reset_length;
  realtime deadline;
  realtime idle_since;
  string test;
  bit finishing;
  logic [255:0] run_key;
  int run_cycles;

  // Traffic feeder for the rate measurements
  bit feed_on;
  int feed_mode;
  int feed_count;
  bit measuring;
  int stalled_cycles;
  int idle_cycles;

  mie_top dut (
    .clk_core      (clk_core),
    .clk_mc        (clk_mc),
    .rst_core_n    (rst_core_n),
    .rst_mc_n      (rst_mc_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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

  mie_tb_home home (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .up_req_valid  (up_req_valid),
    .up_req_ready  (up_req_ready),
    .up_req_opcode (up_req_opcode),
    .up_req_tag    (up_req_tag),
    .up_req_addr   (up_req_addr),
    .up_req_data   (up_req_data),
    .up_req_last   (up_req_last)
  );

  mie_tb_scoreboard scoreboard (
    .clk_core      (clk_core),
    .armed         (core_armed),
    .up_rsp_valid  (up_rsp_valid),
    .up_rsp_ready  (up_rsp_ready),
    .up_rsp_kind   (up_rsp_kind),
    .up_rsp_tag    (up_rsp_tag),
    .up_rsp_status (up_rsp_status),
    .up_rsp_data   (up_rsp_data),
    .up_rsp_last   (up_rsp_last)
  );

  mie_tb_channel channel (
    .clk_mc        (clk_mc),
    .rst_mc_n      (rst_mc_n),
    .rst_core_n    (rst_core_n),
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
    .dn_rsp_last   (dn_rsp_last)
  );

  mie_tb_sideband sideband (
    .clk_core      (clk_core),
    .armed         (core_armed),
    .sb_valid      (sb_valid),
    .sb_event      (sb_event),
    .sb_addr       (sb_addr),
    .sb_lost       (sb_lost)
  );

  mie_tb_protocol protocol (
    .clk_core      (clk_core),
    .clk_mc        (clk_mc),
    .rst_core_n    (rst_core_n),
    .rst_mc_n      (rst_mc_n),
    .up_req_valid  (up_req_valid),
    .up_req_ready  (up_req_ready),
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
    .sb_valid      (sb_valid),
    .core_armed    (core_armed)
  );

  // ADDRESSES
  function automatic address_t line_at(input int slice, input int index);
    return {2'b00, 26'(index), 2'(slice)};
  endfunction

  function automatic address_t leaf_line(input int slice, input int leaf, input int slot);
    return line_at(slice, leaf * 64 + slot);
  endfunction

  function automatic address_t region_line(input logic [1:0] region, input int slice, input int index);
    return {region, 26'(index), 2'(slice)};
  endfunction

  function automatic address_t open_line(input int index);
    return {2'b10, 28'(index)};
  endfunction

  function automatic address_t leaf_tree_line(input int slice, input int leaf);
    return {TREE_BASE, 23'd0} + {8'd0, 20'(leaf), 2'(slice)};
  endfunction

  function automatic int reads_of(input address_t tree_line);
    if (!model.tree_line_reads.exists(tree_line)) begin
      return 0;
    end
    return model.tree_line_reads[tree_line];
  endfunction

  function automatic int writes_of(input address_t tree_line);
    // An if, not a conditional: Verilator reads both arms, and reading a missing key inserts the
    // array's default, which a randomized start makes random.
    if (!model.tree_line_writes.exists(tree_line)) begin
      return 0;
    end
    return model.tree_line_writes[tree_line];
  endfunction

  // REQUESTS
  function automatic int read_line(input address_t address);
    request_t request;
    request = model.make_request(OP_READ, address, '0);
    model.queue_request(request);
    return request.id;
  endfunction

  function automatic int read_expecting(input address_t address, input logic [1:0] status);
    request_t request;
    request = model.make_request(OP_READ, address, '0);
    request.expect_status = int'(status);
    model.queue_request(request);
    return request.id;
  endfunction

  function automatic int write_line(input address_t address, input line_t data);
    request_t request;
    request = model.make_request(OP_WRITE, address, data);
    model.queue_request(request);
    return request.id;
  endfunction

  function automatic int write_refused(input address_t address, input line_t data);
    request_t request;
    request = model.make_request(OP_WRITE, address, data);
    request.expect_failure = 1;
    model.queue_request(request);
    return request.id;
  endfunction

  function automatic void config_write(input int register, input line_t data);
    model.queue_request(model.make_request(OP_CONFIG, 30'(register), data));
  endfunction

  function automatic void reserved_request(input address_t address);
    model.queue_request(model.make_request(OP_RESERVED, address, '0));
  endfunction

  function automatic void queue_configuration(input logic [255:0] key, input logic [1:0] region = 2'd0,
                                              input logic [28:0] size = FULL_RANGE,
                                              input logic [6:0] tree_base = TREE_BASE);
    line_t range;
    range = '0;
    range[1:0] = region;
    range[60:32] = size;
    range[102:96] = tree_base;
    config_write(REGISTER_KEY, {256'd0, key});
    config_write(REGISTER_RANGE, range);
    config_write(REGISTER_ROOTS_LO, '0);
    config_write(REGISTER_ROOTS_HI, '0);
  endfunction

  function automatic void random_traffic(input int count, input address_t lines [$], input int write_percent);
    for (int n = 0; n < count; n++) begin
      address_t address;
      address = lines[$urandom_range(lines.size() - 1)];
      if ($urandom_range(99) < write_percent) begin
        void'(write_line(address, random_line()));
      end else begin
        void'(read_line(address));
      end
    end
  endfunction

  // WAITING
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    while (!model.bench_idle() && !failed) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_settled();
    int waited;
    wait_idle();
    waited = 0;
    while ((model.writes_expected > 0 || channel_reads_outstanding > 0) && !failed) begin
      @(posedge clk_core);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("%0d downstream writes still missing 20000 cycles after the last response", model.writes_expected));
      end
    end
    cycles(20);
  endtask

  task automatic wait_accepted(input int id);
    while (!model.accept_time_by_id.exists(id) && !failed) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic wait_tree_write(input address_t tree_line, input int count, input int limit);
    int waited;
    waited = 0;
    while (writes_of(tree_line) < count && waited < limit && !failed) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    note("core reset");
    rst_core_n = 1'b0;
    model.core_reset_asserted();
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    model.core_reset_released();
  endtask

  task automatic pulse_mc_reset();
    note("clk_mc reset");
    rst_mc_n = 1'b0;
    channel_hold_tree_writes = 0;
    #(reset_length);
    rst_mc_n = 1'b1;
  endtask

  task automatic configure(input logic [255:0] key);
    queue_configuration(key);
    wait_idle();
  endtask

  task automatic start_engine();
    rst_core_n = 1'b0;
    rst_mc_n = 1'b0;
    model.core_reset_asserted();
    #(reset_length + $urandom_range(10) * 1ns);
    if ($urandom_range(1)) begin
      rst_mc_n = 1'b1;
      #($urandom_range(5) * 1ns);
      release_core_reset();
    end else begin
      release_core_reset();
      #($urandom_range(5) * 1ns);
      rst_mc_n = 1'b1;
    end
    run_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    configure(run_key);
  endtask

  // Holds the reset at its minimum length and shows a request in the first cycle after it
  task automatic pulse_reset(input int which, input address_t access);
    realtime skew;
    int spread;
    spread = $urandom_range(6);
    skew = spread * 0.45ns - 1.35ns;
    case (which)
      0: begin
        assert_core_reset();
        #(reset_length / 2);
        void'(read_line(access));
        #(reset_length / 2);
        release_core_reset();
      end
      1: begin
        pulse_mc_reset();
        void'(read_line(access));
      end
      default: begin
        note("both resets");
        if (skew >= 0) begin
          assert_core_reset();
          #(skew);
          rst_mc_n = 1'b0;
          #(reset_length / 2);
          void'(read_line(access));
          #(reset_length / 2);
          release_core_reset();
          #(skew);
          rst_mc_n = 1'b1;
        end else begin
          rst_mc_n = 1'b0;
          #(-skew);
          assert_core_reset();
          #(reset_length / 2);
          void'(read_line(access));
          #(reset_length / 2);
          rst_mc_n = 1'b1;
          #(-skew);
          release_core_reset();
        end
      end
    endcase
  endtask

  task automatic recover(input int which);
    wait_idle();
    if (which != 1) begin
      configure(run_key);
    end
  endtask

  // Fills conflicting leaf lines until the leaf line is written back
  task automatic evict_leaf(input int slice, input int leaf);
    address_t tree_line;
    int earlier;
    tree_line = leaf_tree_line(slice, leaf);
    earlier = writes_of(tree_line);
    for (int k = 1; k <= 8; k++) begin
      void'(read_line(leaf_line(slice, leaf + 32 * k, 0)));
    end
    wait_idle();
    wait_tree_write(tree_line, earlier + 1, 400);
    if (writes_of(tree_line) > earlier) begin
      return;
    end
    // Any other set mapping: touch more leaf lines than the cache holds
    for (int k = 1; k <= 160; k++) begin
      void'(read_line(leaf_line(slice, leaf + 4096 + 3 * k, 0)));
    end
    wait_idle();
    wait_tree_write(tree_line, earlier + 1, 400);
    if (writes_of(tree_line) == earlier) begin
      fail($sformatf("leaf line %h not written back after 168 conflicting fills", tree_line));
    end
  endtask

  // Puts a signed path from one root down to one leaf line into memory, each line with its own base and
  // one delta in every slot, and signs the 64 data lines of the leaf under their counters
  function automatic void plant_path(input int slice, input logic [25:0] index, input logic [63:0] root,
                                     input logic [63:0] bases [4], input logic [6:0] delta);
    address_t lines [4];
    line_t content [4];
    logic [63:0] counter;
    address_t data_address;
    lines[0] = {TREE_BASE, 23'd0} + L3_OFFSET + {26'(index[25:24]), 2'(slice)};
    lines[1] = {TREE_BASE, 23'd0} + L2_OFFSET + {20'(index[25:18]), 2'(slice)};
    lines[2] = {TREE_BASE, 23'd0} + L1_OFFSET + {14'(index[25:12]), 2'(slice)};
    lines[3] = leaf_tree_line(slice, int'(index[25:6]));
    counter = root;
    for (int level = 0; level < 4; level++) begin
      content[level] = '0;
      content[level][63:0] = bases[level];
      for (int k = 0; k < 64; k++) begin
        content[level][64 + 7*k +: 7] = delta;
      end
      model.dram_data[lines[level]] = content[level];
      model.dram_mac[lines[level]] = line_mac(run_key, content[level], counter, lines[level], 3'(LEVEL_L3 - level));
      model.current.written[lines[level]] = 1;
      if (level < 3) begin
        model.current.upper[lines[level]] = content[level];
      end
      counter = counter_of(content[level], 0);
    end
    model.current.leaf[lines[3]] = content[3];
    for (int slot = 0; slot < 64; slot++) begin
      line_t data;
      data_address = line_at(slice, {index[25:6], 6'(slot)});
      data = model.dram_line(data_address);
      model.dram_data[data_address] = data;
      model.dram_mac[data_address] = line_mac(run_key, data, counter_of(content[3], slot), data_address, 3'(LEVEL_DATA));
    end
  endfunction

  // A fresh tree with root 1 of every slice loaded, and one signed path under it for each of the given
  // L1 lines, so every first access to them fetches and checks the upper-tree lines
  task automatic plant_upper_paths(input int paths);
    line_t roots [2];
    run_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    queue_configuration(run_key);
    roots[0] = '0;
    roots[1] = '0;
    for (int slice = 0; slice < 4; slice++) begin
      roots[slice / 2][64 * (1 + 4 * (slice % 2)) +: 64] = planted_root(slice);
    end
    // +unplanted leaves the roots at zero, so no upper-tree line is ever read and the phase must fail
    if (!$test$plusargs("unplanted")) begin
      config_write(REGISTER_ROOTS_LO, roots[0]);
      config_write(REGISTER_ROOTS_HI, roots[1]);
    end
    wait_idle();
    for (int slice = 0; slice < 4; slice++) begin
      for (int path = 0; path < paths; path++) begin
        plant_upper_path(slice, upper_path_index(path));
      end
    end
  endtask

  // Root 1 of each slice under the planted paths
  function automatic logic [63:0] planted_root(input int slice);
    return 64'h0000_0300_0000_0041 + 64'(slice);
  endfunction

  function automatic void plant_upper_path(input int slice, input logic [25:0] index);
    logic [63:0] bases [4];
    bases = '{64'h0000_0000_0001_0000, 64'h0000_0000_0020_0000, 64'h0000_0000_0300_0000, 64'h0000_0000_4000_0000};
    plant_path(slice, index, planted_root(slice), bases, 7'h13);
  endfunction

  function automatic address_t upper_path_line(input int slice, input int path, input int slot);
    return line_at(slice, int'(upper_path_index(path)) + slot);
  endfunction

  function automatic logic [25:0] upper_path_index(input int path);
    return 26'((1 << 24) | (path << 12) | (9 << 6));
  endfunction

  // WATCHDOG AND VERDICT
  task automatic end_run();
    finishing = 1;
    run_cycles = cycles_between(0, $realtime);
    $display("[%0t] %s: %0d reads (%0d poisoned), %0d writes (%0d refused), %0d configs, %0d downstream writes,",
             $realtime, test, model.completed_reads, model.poisoned_reads, model.completed_writes, model.error_responses,
             model.completed_configs, model.writes_seen);
    $display("[%0t] %s: %0d tree writes, %0d tree reads, %0d side-band events", $realtime, test, model.tree_writes_seen,
             model.tree_reads_seen, model.events_total);
    $display("FIGURE cycles %0d", run_cycles);
    if (failed) begin
      $display("BENCH FAIL %s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    realtime quiet_from;
    if (model.bench_idle() || model.core_in_reset) begin
      idle_since = $realtime;
    end
    quiet_from = idle_since;
    if (model.last_response_time > quiet_from) begin
      quiet_from = model.last_response_time;
    end
    if (model.last_accept_time > quiet_from) begin
      quiet_from = model.last_accept_time;
    end
    if (!finishing && !model.bench_idle() && $realtime - quiet_from > SILENCE_LIMIT) begin
      fail($sformatf("no request taken and no response for 10 us, %0d requests outstanding and %0d waiting",
                     model.pending_count, model.request_queue.size()));
    end
    if (!finishing && deadline > 0 && $realtime > deadline) begin
      fail("watchdog: the run is over its time limit");
    end
    if (failed && !finishing) begin
      end_run();
    end
  end

  // FEEDER
  always @(posedge clk_core) begin
    if (measuring && up_req_valid && !up_req_ready) begin
      stalled_cycles++;
    end
    if (measuring && !up_req_valid) begin
      idle_cycles++;
    end
    while (feed_on && model.request_queue.size() < 16) begin
      int slice;
      int index;
      bit write;
      address_t address;
      case (feed_mode)
        0: begin
          slice = feed_count % 4;
          write = (feed_count / 4) % 2;
          index = (feed_count / 4) % 128;
          address = line_at(slice, index);
        end
        1: begin
          slice = $urandom_range(3);
          write = feed_count % 2;
          index = $urandom_range(127);
          address = line_at(slice, index);
        end
        default: begin
          // Stream writes through new memory and read lines written 256 requests earlier
          int pair;
          pair = feed_count / 2;
          write = feed_count % 2 == 0;
          if (!write) begin
            pair = pair >= 128 ? pair - 128 : pair;
          end
          address = line_at(pair % 4, 200000 + pair / 4);
        end
      endcase
      if (write) begin
        void'(write_line(address, random_line()));
      end else begin
        void'(read_line(address));
      end
      feed_count++;
    end
  end

  // READ TABLE REACH
  // An entry index of a slice is covered when a downstream read of it is unanswered while another slice
  // sends a read of the other kind under the same index. Leaf fills carry no upstream data and data
  // reads do, so the read table then holds both forward values for one index.
  bit watch_reads;
  bit read_open [4][32];
  bit read_is_fill [4][32];
  bit index_seen [4][32];
  bit index_covered [4][32];

  initial begin
    watch_reads = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 32; entry++) begin
        read_open[slice][entry] = 0;
        read_is_fill[slice][entry] = 0;
        index_seen[slice][entry] = 0;
        index_covered[slice][entry] = 0;
      end
    end
  end

  always @(posedge clk_mc) begin
    if (dn_req_valid && dn_req_ready && !dn_req_write && !dn_req_tag[7]) begin
      bit fill;
      fill = model.in_any_tree(dn_req_addr);
      if (watch_reads) begin
        index_seen[dn_req_tag[6:5]][dn_req_tag[4:0]] = 1;
        for (int other = 0; other < 4; other++) begin
          if (other != int'(dn_req_tag[6:5]) && read_open[other][dn_req_tag[4:0]]
              && read_is_fill[other][dn_req_tag[4:0]] != fill) begin
            index_covered[other][dn_req_tag[4:0]] = 1;
          end
        end
      end
      read_open[dn_req_tag[6:5]][dn_req_tag[4:0]] = 1;
      read_is_fill[dn_req_tag[6:5]][dn_req_tag[4:0]] = fill;
    end
    if (dn_rsp_valid && dn_rsp_ready && dn_rsp_last && !dn_rsp_tag[7]) begin
      read_open[dn_rsp_tag[6:5]][dn_rsp_tag[4:0]] = 0;
    end
  end

  function automatic int indices_open();
    int count;
    count = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 32; entry++) begin
        count += int'(index_seen[slice][entry] && !index_covered[slice][entry]);
      end
    end
    return count;
  endfunction

  function automatic int indices_covered();
    int count;
    count = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 32; entry++) begin
        count += int'(index_covered[slice][entry]);
      end
    end
    return count;
  endfunction

  function automatic real measured_rate(input int lines, input int window);
    return real'(lines) * 1000.0 / real'(window);
  endfunction

  task automatic measure_window(input int warm, input int window, output real rate);
    int start_lines;
    cycles(warm);
    start_lines = model.completed_lines;
    stalled_cycles = 0;
    idle_cycles = 0;
    measuring = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime / 1ns);
    cycles(window);
    measuring = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime / 1ns);
    rate = measured_rate(model.completed_lines - start_lines, window);
    note($sformatf("%0d lines in %0d cycles, up_req_ held by the engine in %0d cycles and idle in %0d", 
                   model.completed_lines - start_lines, window, stalled_cycles, idle_cycles));
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    for (int index = 0; index < 128; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(write_line(line_at(slice, index), random_line()));
      end
    end
    wait_idle();
    feed_mode = 0;
    feed_count = 0;
    feed_on = 1;
    measure_window(1500, WINDOW_CYCLES, rate);
    feed_on = 0;
    $display("FIGURE lines_per_kcycle %0.1f", rate);
    if (rate < 285.0) begin
      note($sformatf("sustained rate %0.1f lines per 1000 cycles is under the specification's 285", rate));
    end
    wait_settled();
  endtask

  task automatic test_latency();
    address_t target;
    address_t other;
    address_t other_parent;
    line_t saved;
    address_t parents [4];
    int reads_before [5];
    int sweep;
    int worst_data;
    int worst_status;
    worst_data = 0;
    worst_status = 0;

    // Resident verified leaf lines, one read at a time
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 5; index < 8; index++) begin
        void'(write_line(line_at(slice, index), random_line()));
      end
    end
    wait_settled();
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(read_line(line_at(slice, 5 + round)));
        wait_idle();
        cycles(30);
        note($sformatf("read in slice %0d: data %0d cycles, status %0d cycles after the last dn_rsp_ beat", slice,
                       model.last_data_latency, model.last_status_latency));
        worst_data = model.last_data_latency > worst_data ? model.last_data_latency : worst_data;
        worst_status = model.last_status_latency > worst_status ? model.last_status_latency : worst_status;
      end
    end
    $display("FIGURE data_latency_cycles %0d", worst_data);
    $display("FIGURE status_latency_cycles %0d", worst_status);

    // Cold walk: a fresh tree, data written and its tree lines evicted from both caches
    run_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    configure(run_key);
    target = leaf_line(0, 200, 3);
    other = leaf_line(0, 265, 5);
    parents[0] = leaf_tree_line(0, 200);
    parents[1] = {TREE_BASE, 23'd0} + L1_OFFSET + {16'd3, 2'd0};
    parents[2] = {TREE_BASE, 23'd0} + L2_OFFSET + {8'd0, 2'd0};
    parents[3] = {TREE_BASE, 23'd0} + L3_OFFSET + {2'd0, 2'd0};
    other_parent = {TREE_BASE, 23'd0} + L1_OFFSET + {16'd4, 2'd0};
    void'(write_line(target, random_line()));
    void'(write_line(other, random_line()));
    wait_settled();
    evict_leaf(0, 200);
    evict_leaf(0, 265);
    sweep = 0;
    while ((writes_of(parents[2]) == 0 || writes_of(other_parent) == 0) && sweep < 768 && !failed) begin
      for (int n = 0; n < 64; n++) begin
        int slice;
        int level3;
        int level1;
        slice = sweep % 4;
        level3 = 1 + (sweep / 4) % 3;
        level1 = sweep / 12;
        void'(read_line(line_at(slice, (level3 << 24) | (level1 << 12))));
        sweep++;
      end
      wait_settled();
    end
    note($sformatf("cold walk set up with %0d reads: writes of leaf %0d, L1 %0d, L2 %0d, L3 %0d", sweep,
                   writes_of(parents[0]), writes_of(parents[1]), writes_of(parents[2]), writes_of(parents[3])));
    for (int level = 0; level < 5; level++) begin
      reads_before[level] = model.tree_level_reads[level];
    end
    void'(read_line(target));
    wait_idle();
    $display("FIGURE cold_data_latency_cycles %0d", model.last_data_latency);
    $display("FIGURE cold_status_latency_cycles %0d", model.last_status_latency);
    $display("FIGURE cold_request_to_status_cycles %0d", model.last_accept_to_status);
    note($sformatf("cold walk read leaf %0d, L1 %0d, L2 %0d, L3 %0d tree lines",
                   model.tree_level_reads[LEVEL_LEAF] - reads_before[LEVEL_LEAF],
                   model.tree_level_reads[LEVEL_L1] - reads_before[LEVEL_L1],
                   model.tree_level_reads[LEVEL_L2] - reads_before[LEVEL_L2],
                   model.tree_level_reads[LEVEL_L3] - reads_before[LEVEL_L3]));
    if (model.tree_level_reads[LEVEL_LEAF] == reads_before[LEVEL_LEAF]) begin
      fail("the cold read fetched no leaf line");
    end
    wait_settled();

    // A failed L1 line poisons the read and refuses the write under it, then checks again once restored
    if (writes_of(other_parent) == 0) begin
      fail("the second L1 line was never written back");
      return;
    end
    saved = model.dram_data[other_parent];
    model.dram_data[other_parent] = saved ^ (line_t'(1) << 300);
    model.require_event(EVENT_TREE_FAIL, other_parent);
    void'(read_expecting(other, STATUS_POISON));
    void'(write_refused(leaf_line(0, 265, 6), random_line()));
    wait_settled();
    model.check_events();
    model.dram_data[other_parent] = saved;
    void'(read_line(other));
    void'(read_line(leaf_line(0, 265, 6)));
    wait_settled();
  endtask

  task automatic test_rates();
    real rate;
    int upper_reads;
    for (int index = 0; index < 128; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(write_line(line_at(slice, index), random_line()));
      end
    end
    wait_idle();
    feed_mode = 1;
    feed_count = 0;
    feed_on = 1;
    measure_window(1000, 5000, rate);
    feed_on = 0;
    $display("FIGURE random_lines_per_kcycle %0.1f", rate);
    wait_settled();

    // Dirty leaf lines fill the caches, so streaming evicts one for every new leaf line
    for (int n = 0; n < 128; n++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(write_line(leaf_line(slice, 1000 + n, 0), random_line()));
      end
    end
    wait_idle();
    feed_mode = 2;
    feed_count = 0;
    feed_on = 1;
    measure_window(1000, 5000, rate);
    feed_on = 0;
    $display("FIGURE stream_lines_per_kcycle %0.1f", rate);
    wait_settled();

    // Upper-tree jobs that reach slices whose MAC units have a backlog of writes to sign wait in the job
    // buffer
    plant_upper_paths(32);
    upper_reads = model.tree_level_reads[LEVEL_L1];
    for (int path = 0; path < 32; path++) begin
      int walker;
      walker = path < 16 ? 2 : 0;
      void'(read_line(upper_path_line(walker, path, path % 64)));
      for (int n = 0; n < 30; n++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (slice != walker) begin
            void'(write_line(line_at(slice, (path * 30 + n) % 128), random_line()));
          end
        end
      end
    end
    wait_settled();
    for (int path = 0; path < 32; path += 2) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(read_line(upper_path_line(slice, path, (path + 1) % 64)));
      end
    end
    wait_settled();
    if (model.tree_level_reads[LEVEL_L1] - upper_reads < 64) begin
      fail($sformatf("only %0d L1 lines fetched under the planted paths", model.tree_level_reads[LEVEL_L1] - upper_reads));
    end
  endtask

  task automatic test_ordering();
    address_t target;
    address_t lines [$];
    line_t first;

    // Read after write and write after write on an idle engine
    target = line_at(1, 77);
    void'(write_line(target, random_line()));
    void'(read_line(target));
    wait_idle();
    $display("FIGURE raw_status_latency_cycles %0d", model.last_status_latency);
    first = random_line();
    void'(write_line(target, first));
    void'(write_line(target, random_line()));
    void'(read_line(target));
    void'(write_line(target, random_line()));
    void'(write_line(target, random_line()));
    void'(read_line(target));
    wait_settled();

    // Same-line traffic with config requests in the middle
    for (int slice = 0; slice < 4; slice++) begin
      lines.push_back(line_at(slice, 10));
      lines.push_back(line_at(slice, 11));
      lines.push_back(line_at(slice, 74));
      lines.push_back(line_at(slice, 4106));
    end
    for (int n = 0; n < 4; n++) begin
      lines.push_back(open_line(n));
    end
    random_traffic(200, lines, 50);
    config_write(9, random_line());
    random_traffic(50, lines, 50);
    reserved_request(30'h155);
    random_traffic(150, lines, 50);
    run_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    queue_configuration(run_key);
    random_traffic(200, lines, 50);
    wait_idle();
    foreach (lines[i]) begin
      void'(read_line(lines[i]));
    end
    wait_settled();

    read_table_sharing();
  endtask

  // Twelve written leaf lines of one set in each slice evict one another, so every read of one fetches
  // its leaf line. Such reads and reads of resident lines go to the slices in random order, so each
  // slice's entry indices fall out of step with the others'.
  task automatic read_table_sharing();
    for (int way = 0; way < 12; way++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(write_line(leaf_line(slice, 300 + 32 * way, 0), random_line()));
      end
    end
    wait_settled();

    watch_reads = 1;
    for (int round = 0; round < 6 && (round < 2 || indices_open() > 0) && !failed; round++) begin
      int next_way [4];
      next_way = '{0, 0, 0, 0};
      for (int n = 0; n < 96; n++) begin
        int slice;
        slice = $urandom_range(3);
        if ($urandom_range(1) == 0) begin
          void'(read_line(leaf_line(slice, 300 + 32 * next_way[slice], 1 + round)));
          next_way[slice] = (next_way[slice] + 1) % 12;
        end else begin
          void'(read_line(line_at(slice, 20 + $urandom_range(40))));
        end
      end
      wait_settled();
    end
    watch_reads = 0;
    note($sformatf("%0d entry indices held a read while another slice sent one of the other kind under the same index",
                   indices_covered()));
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 32; entry++) begin
        if (index_seen[slice][entry] && !index_covered[slice][entry]) begin
          note($sformatf("entry %0d of slice %0d was never shared", entry, slice));
        end
      end
    end
    if (indices_covered() == 0) begin
      fail("no entry index held a leaf fill and a data read of two slices at once");
    end
  endtask

  task automatic test_rebase();
    address_t hot_a;
    address_t hot_b;
    int rounds;
    address_t leaf_x;
    address_t leaf_y;
    address_t leaf_z;

    // Group A is written once everywhere, so its first overflow rebases and its second re-signs
    for (int slot = 0; slot < 64; slot++) begin
      void'(write_line(leaf_line(1, 5, slot), random_line()));
    end
    wait_idle();
    hot_a = leaf_line(1, 5, 3);
    hot_b = leaf_line(2, 9, 7);
    for (int n = 0; n < 260; n++) begin
      void'(write_line(hot_a, random_line()));
      void'(write_line(hot_b, random_line()));
      if (n % 16 == 15) begin
        void'(read_line(hot_a));
        void'(read_line(hot_b));
        void'(read_line(leaf_line(1, 5, $urandom_range(63))));
        void'(read_line(leaf_line(2, 9, $urandom_range(63))));
      end
      if (n % 32 == 31) begin
        wait_idle();
      end
    end
    wait_settled();
    note($sformatf("data groups: %0d re-signs, %0d re-sign writes", model.resign_count, model.resign_writes_seen));
    if (model.resign_count < 3) begin
      fail($sformatf("only %0d impossible rebases in the hot groups", model.resign_count));
    end
    for (int slot = 0; slot < 64; slot++) begin
      void'(read_line(leaf_line(1, 5, slot)));
      void'(read_line(leaf_line(2, 9, slot)));
    end
    wait_settled();
    model.check_events();

    // Every leaf line under L1 line 2 of slice 2 written back once, so no delta of that line is zero
    for (int leaf = 128; leaf < 192; leaf++) begin
      void'(write_line(leaf_line(2, leaf, leaf % 64), random_line()));
    end
    for (int leaf = 256; leaf < 384; leaf++) begin
      void'(read_line(leaf_line(2, leaf, 0)));
    end
    wait_settled();
    for (int leaf = 128; leaf < 192; leaf++) begin
      if (writes_of(leaf_tree_line(2, leaf)) == 0) begin
        fail($sformatf("leaf line %h not written back after four conflicting fills", leaf_tree_line(2, leaf)));
      end
    end

    // Two leaf lines of one L1 line evicted until its counter overflows, where the minimum delta is zero
    // in slice 3 and one in slice 2, so slice 3 re-signs and slice 2 rebases
    leaf_x = leaf_tree_line(3, 70);
    leaf_y = leaf_tree_line(3, 71);
    leaf_z = leaf_tree_line(2, 128);
    rounds = 0;
    while ((writes_of(leaf_x) < 132 || rounds < 127) && rounds < 400 && !failed) begin
      void'(write_line(leaf_line(3, 70, rounds % 64), random_line()));
      void'(write_line(leaf_line(3, 71, rounds % 64), random_line()));
      for (int k = 1; k <= 4; k++) begin
        void'(read_line(leaf_line(3, 70 + 32 * k, 0)));
        void'(read_line(leaf_line(3, 71 + 32 * k, 0)));
      end
      if (rounds < 127) begin
        void'(write_line(leaf_line(2, 128, rounds % 64), random_line()));
        for (int k = 2; k <= 5; k++) begin
          void'(read_line(leaf_line(2, 128 + 32 * k, 0)));
        end
      end
      rounds++;
      if (rounds % 16 == 0) begin
        wait_idle();
      end
    end
    wait_settled();
    note($sformatf("leaf line evicted %0d and %0d times in %0d rounds, %0d upper-tree re-signs", writes_of(leaf_x),
                   writes_of(leaf_y), rounds, model.upper_resign_count));
    note($sformatf("leaf line %h evicted %0d times under a line that rebases", leaf_z, writes_of(leaf_z)));
    if (model.upper_resign_count == 0) begin
      fail($sformatf("no upper-tree re-sign after %0d write-backs of one leaf line", writes_of(leaf_x)));
    end
    if (writes_of(leaf_z) < 128) begin
      fail($sformatf("leaf line %h written back only %0d times", leaf_z, writes_of(leaf_z)));
    end
    for (int slot = 0; slot < 64; slot += 7) begin
      void'(read_line(leaf_line(3, 70, slot)));
      void'(read_line(leaf_line(3, 71, slot)));
      void'(read_line(leaf_line(3, 72, slot)));
    end

    // Each leaf line of the rebased L1 line is fetched and checked against its counter
    for (int leaf = 129; leaf < 192; leaf++) begin
      void'(read_line(leaf_line(2, leaf, leaf % 64)));
    end
    wait_settled();
  endtask

  task automatic test_integrity();
    address_t data_line;
    address_t mac_line;
    address_t plain;
    address_t leaf;
    line_t saved;
    address_t tampered;
    address_t pattern_lines [8];
    int events_before;
    line_t roots;
    logic [63:0] bases [2][4];
    int earlier;

    // Failed MAC on data
    data_line = line_at(0, 300);
    mac_line = line_at(0, 301);
    plain = open_line(5);
    void'(write_line(data_line, random_line()));
    void'(write_line(mac_line, random_line()));
    void'(write_line(plain, random_line()));
    wait_settled();
    model.tamper_data(data_line, 17);
    model.tamper_mac(mac_line, 3);
    model.tamper_mac(plain, 0);
    void'(read_line(data_line));
    void'(read_line(mac_line));
    void'(read_line(plain));
    void'(read_line(data_line));
    wait_settled();
    model.check_events();
    if (model.poisoned_reads != 3) begin
      fail($sformatf("%0d poisoned reads after three reads of tampered lines", model.poisoned_reads));
    end
    void'(write_line(data_line, random_line()));
    void'(read_line(data_line));
    wait_settled();

    // mac_fail from every slice, with each address bit both high and low
    events_before = model.events_total;
    for (int slice = 0; slice < 4; slice++) begin
      pattern_lines[2 * slice] = line_at(slice, 26'h2AA_AAAA ^ (slice << 6));
      pattern_lines[2 * slice + 1] = line_at(slice, 26'h155_5555 ^ (slice << 6));
    end
    foreach (pattern_lines[i]) begin
      void'(write_line(pattern_lines[i], random_line()));
    end
    wait_settled();
    foreach (pattern_lines[i]) begin
      model.tamper_data(pattern_lines[i], 3 + 61 * i);
    end
    for (int round = 0; round < 2; round++) begin
      foreach (pattern_lines[i]) begin
        void'(read_line(pattern_lines[i]));
      end
    end
    wait_settled();
    model.check_events();
    if (model.events_total - events_before != 16) begin
      fail($sformatf("%0d side-band events for 16 reads of tampered lines", model.events_total - events_before));
    end
    foreach (pattern_lines[i]) begin
      logic [31:0] key;
      key = {EVENT_MAC_FAIL, pattern_lines[i]};
      if (!model.events_seen.exists(key) || model.events_seen[key] != 2) begin
        fail($sformatf("mac_fail at %h not reported once for each of two reads", pattern_lines[i]));
      end
    end

    // Events this sparse never fill a queue
    if (model.events_lost) begin
      fail("sb_lost set although no event could have been dropped");
    end

    // Failed leaf line: reads poison, a write is refused and never reaches memory
    for (int slot = 0; slot < 4; slot++) begin
      void'(write_line(leaf_line(1, 12, slot), random_line()));
    end
    wait_settled();
    evict_leaf(1, 12);
    wait_settled();
    leaf = leaf_tree_line(1, 12);
    saved = model.dram_data[leaf];
    model.dram_data[leaf] = saved ^ (line_t'(1) << 100);
    model.require_event(EVENT_TREE_FAIL, leaf);
    void'(read_expecting(leaf_line(1, 12, 0), STATUS_POISON));
    void'(write_refused(leaf_line(1, 12, 1), random_line()));
    void'(read_expecting(leaf_line(1, 12, 2), STATUS_POISON));
    wait_settled();
    model.check_events();
    void'(write_refused(leaf_line(1, 12, 3), random_line()));
    wait_settled();
    model.check_events();
    model.dram_data[leaf] = saved;
    for (int slot = 0; slot < 4; slot++) begin
      void'(read_line(leaf_line(1, 12, slot)));
    end
    wait_settled();

    // A tampered line in a group that is then re-signed stays poisoned
    for (int slot = 0; slot < 32; slot++) begin
      void'(write_line(leaf_line(2, 20, slot), random_line()));
    end
    wait_settled();
    tampered = leaf_line(2, 20, 5);
    model.tamper_data(tampered, 300);
    earlier = model.resign_count;
    for (int n = 0; n < 140; n++) begin
      void'(write_line(leaf_line(2, 20, 0), random_line()));
      if (n % 32 == 31) begin
        wait_idle();
      end
    end
    wait_settled();
    if (model.resign_count == earlier) begin
      fail("the hot line never overflowed its group");
    end
    void'(read_line(tampered));
    for (int slot = 0; slot < 64; slot += 3) begin
      void'(read_line(leaf_line(2, 20, slot)));
    end
    wait_settled();

    // Writes that wait for the fill of their leaf line, from every slice and in every buffer entry
    for (int slice = 0; slice < 4; slice++) begin
      for (int leaf = 400; leaf < 404; leaf++) begin
        void'(write_line(leaf_line(slice, leaf, 0), random_line()));
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int leaf = 400; leaf < 404; leaf++) begin
        for (int k = 1; k <= 4; k++) begin
          void'(read_line(leaf_line(slice, leaf + 32 * k, 0)));
        end
      end
    end
    wait_settled();
    channel_tree_delay = 200ns;
    for (int leaf = 400; leaf < 404; leaf++) begin
      for (int n = 1; n <= 7; n++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (n % 3 == 0) begin
            void'(read_line(leaf_line(slice, leaf, n - 1)));
          end else begin
            void'(write_line(leaf_line(slice, leaf, n), random_line()));
          end
        end
      end
      wait_settled();
    end
    channel_tree_delay = 0;

    // Restored tree with counters above 2^57, whose sums carry through the high bits
    queue_configuration(run_key);
    roots = '0;
    roots[63:0] = 64'h7FFF_FFFF_FFFF_FF11;
    roots[319:256] = 64'hC3FF_FFFF_FFFF_FF2E;
    config_write(REGISTER_ROOTS_LO, roots);
    wait_idle();
    bases[0] = '{64'h02FF_FFFF_FFFF_FFC0, 64'h0DFF_FFFF_FFFF_FF90, 64'h7BFF_FFFF_FFFF_FFA5, 64'h02FF_FFFF_FFFF_FFB3};
    bases[1] = '{64'hFDFF_FFFF_FFFF_FFE1, 64'h0BFF_FFFF_FFFF_FFF7, 64'h3A7F_FFFF_FFFF_FFE9, 64'hFE7F_FFFF_FFFF_FFF0};
    for (int slice = 0; slice < 2; slice++) begin
      for (int k = 0; k <= 8; k++) begin
        plant_path(slice, 26'((5 + 32 * k) * 64), roots[256 * slice +: 64], bases[slice], slice == 0 ? 7'h5D : 7'h22);
      end
    end
    for (int slice = 0; slice < 2; slice++) begin
      void'(read_line(leaf_line(slice, 5, 3)));
      void'(read_line(leaf_line(slice, 5, 9)));
      void'(write_line(leaf_line(slice, 5, 3), random_line()));
      void'(read_line(leaf_line(slice, 5, 3)));
      void'(write_line(leaf_line(slice, 5, 9), random_line()));
      void'(write_line(leaf_line(slice, 5, 9), random_line()));
      void'(read_line(leaf_line(slice, 5, 10)));
    end
    wait_settled();
    evict_leaf(0, 5);
    evict_leaf(1, 5);
    wait_settled();
    for (int slice = 0; slice < 2; slice++) begin
      void'(read_line(leaf_line(slice, 5, 3)));
      void'(read_line(leaf_line(slice, 5, 9)));
    end
    wait_settled();
  endtask

  task automatic test_backpressure();
    address_t lines [$];
    response_ready_percent = 50;
    channel_ready_percent = 60;
    home_gap_percent = 30;
    channel_gap_percent = 30;
    channel_reorder = 1;
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 12; index++) begin
        lines.push_back(line_at(slice, index * 37));
      end
    end
    for (int n = 0; n < 6; n++) begin
      lines.push_back(open_line(100 + n));
    end
    for (int block = 0; block < 6; block++) begin
      random_traffic(250, lines, 50);
      config_write(8 + block, random_line());
      reserved_request(line_at(block % 4, 5));
      for (int n = 0; n < 8; n++) begin
        void'(read_line(line_at($urandom_range(3), 65536 + block * 512 + n * 64)));
      end
      wait_idle();
    end
    foreach (lines[i]) begin
      void'(read_line(lines[i]));
    end
    wait_settled();
  endtask

  // Calibrated sweep of a reset over a write crossing to dn_req_, then over a read burst to up_rsp_
  task automatic reset_sweep(input int which);
    address_t lines [$];
    address_t target;
    realtime to_first;
    realtime to_last;
    realtime moment;
    int id;
    int steps;

    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 6; index++) begin
        lines.push_back(line_at(slice, 600 + index));
      end
    end
    lines.push_back(open_line(40));
    lines.push_back(open_line(41));

    // Calibration on an idle engine, with the leaf line resident as in every step
    target = line_at(0, 900);
    void'(write_line(target, random_line()));
    wait_settled();
    id = write_line(target, random_line());
    wait_settled();
    to_first = last_write_beat0_time - model.accept_time_by_id[id];
    to_last = last_write_end_time - model.accept_time_by_id[id];
    note($sformatf("write reaches dn_req_ %0.2f ns after up_req_, last beat at %0.2f ns", to_first / 1ns, to_last / 1ns));
    steps = int'((to_last - to_first) / 1ns) + 10;

    for (int step = 0; step < steps && !failed; step++) begin
      response_ready_percent = 100;
      channel_ready_percent = 100;
      channel_write_stall = step % 3 == 2 ? 6 : 0;
      random_traffic(16 + $urandom_range(32), lines, 50);
      target = line_at(step % 4, 900 + step);
      void'(write_line(target, random_line()));
      wait_settled();
      id = write_line(target, random_line());
      wait_accepted(id);
      moment = model.accept_time_by_id[id] + to_first - 6ns + step * 1ns + RESET_SKEW;
      wait_until(moment);
      pulse_reset(which, target);
      channel_write_stall = 0;
      recover(which);
      void'(read_line(target));
      wait_settled();
    end

    response_ready_percent = 60;
    for (int step = 0; step < 10 && !failed; step++) begin
      realtime issued;
      target = line_at(step % 4, 950 + step);
      void'(write_line(target, random_line()));
      wait_settled();
      issued = $realtime;
      void'(read_line(target));
      while (!(last_read_address == target && last_read_accept_time > issued && last_response_start_time > last_read_accept_time)
             && !failed) begin
        @(posedge clk_mc);
      end
      wait_until(last_response_start_time + step * 1.5ns + RESET_SKEW);
      pulse_reset(which, target);
      recover(which);
      void'(read_line(target));
      wait_settled();
    end
    response_ready_percent = 100;

    // Resets at random moments of random traffic
    for (int step = 0; step < 4 && !failed; step++) begin
      response_ready_percent = 70 + $urandom_range(30);
      channel_ready_percent = 70 + $urandom_range(30);
      random_traffic(64, lines, 50);
      cycles(20 + $urandom_range(280));
      #(RESET_SKEW);
      pulse_reset(which, lines[step]);
      response_ready_percent = 100;
      channel_ready_percent = 100;
      recover(which);
      foreach (lines[i]) begin
        void'(read_line(lines[i]));
      end
      wait_settled();
    end
  endtask

  task automatic test_reset(input int which);
    reset_sweep(which);
    if (which == 1 && !failed) begin
      address_t target;
      address_t leaf;
      int earlier;

      // R7: an evict waiting at dn_req_ when the channel side resets is sent again
      void'(write_line(leaf_line(2, 40, 1), random_line()));
      wait_settled();
      leaf = leaf_tree_line(2, 40);
      earlier = writes_of(leaf);
      channel_hold_tree_writes = 1;
      for (int k = 1; k <= 8; k++) begin
        void'(read_line(leaf_line(2, 40 + 32 * k, 0)));
      end
      for (int waited = 0; waited < 20000 && !channel_tree_write_waiting && !failed; waited++) begin
        @(posedge clk_core);
      end
      if (!channel_tree_write_waiting) begin
        fail("no tree line write came to dn_req_ after eight conflicting fills");
      end
      #(RESET_SKEW);
      pulse_mc_reset();
      wait_settled();
      if (writes_of(leaf) == earlier) begin
        fail("the held leaf line write was lost with the clk_mc reset");
      end
      for (int slot = 0; slot < 4; slot++) begin
        void'(read_line(leaf_line(2, 40, slot)));
      end
      wait_settled();

      // A read lost with the channel reset is sent again and returns the data of its time
      target = line_at(3, 777);
      void'(write_line(target, random_line()));
      wait_settled();
      void'(read_line(target));
      void'(write_line(target, random_line()));
      while (!(last_read_address == target && channel_reads_outstanding > 0) && !failed) begin
        @(posedge clk_mc);
      end
      #(20ns + RESET_SKEW);
      pulse_mc_reset();
      void'(read_line(target));
      wait_settled();

      // Upper-tree reads of the node cache in flight when the channel side resets are sent again
      plant_upper_paths(8);
      channel_tree_delay = 200ns;
      for (int round = 0; round < 2 && !failed; round++) begin
        int upper_before;
        int waited;
        upper_before = upper_tree_reads();
        for (int path = 4 * round; path < 4 * round + 4; path++) begin
          for (int slice = 0; slice < 4; slice++) begin
            void'(read_line(upper_path_line(slice, path, 3)));
          end
        end
        waited = 0;
        while (upper_tree_reads() < upper_before + 2 + 4 * round && waited < 5000 && !failed) begin
          @(posedge clk_core);
          waited++;
        end
        if (upper_tree_reads() == upper_before) begin
          fail("no upper-tree line read under the planted paths");
        end
        #(40ns * (round + 1) + RESET_SKEW);
        pulse_mc_reset();
        wait_settled();
      end
      channel_tree_delay = 0;
      for (int path = 0; path < 8; path++) begin
        for (int slice = 0; slice < 4; slice++) begin
          void'(write_line(upper_path_line(slice, path, 4), random_line()));
          void'(read_line(upper_path_line(slice, path, 3)));
        end
      end
      wait_settled();
    end
  endtask

  function automatic int upper_tree_reads();
    return model.tree_level_reads[LEVEL_L1] + model.tree_level_reads[LEVEL_L2] + model.tree_level_reads[LEVEL_L3];
  endfunction

  task automatic test_power_up();
    address_t lines [$];
    address_t last;
    int earlier;

    // In scan test mode the reset pins reach the logic without their synchronizers
    test_mode = 1'b1;
    #(RESET_SKEW);
    assert_core_reset();
    rst_mc_n = 1'b0;
    #(reset_length);
    rst_mc_n = 1'b1;
    release_core_reset();
    cycles(4);
    test_mode = 1'b0;
    configure(run_key);
    for (int slice = 0; slice < 4; slice++) begin
      void'(write_line(line_at(slice, 33), random_line()));
      void'(read_line(line_at(slice, 33)));
    end
    wait_settled();

    // An all-zero key still counts as loaded, and a size over 2^28 lines covers the whole region
    queue_configuration('0, 2'd1, 29'h1FFF_FFFF, 7'd8);
    wait_idle();
    for (int slice = 0; slice < 4; slice++) begin
      lines.push_back(region_line(2'd1, slice, 3));
      lines.push_back(region_line(2'd1, slice, 70000));
      lines.push_back(region_line(2'd1, slice, 1 << 25));
    end
    last = region_line(2'd1, 3, (1 << 26) - 1);
    lines.push_back(last);
    foreach (lines[i]) begin
      void'(read_line(lines[i]));
    end
    wait_idle();
    foreach (lines[i]) begin
      void'(write_line(lines[i], random_line()));
      void'(read_line(lines[i]));
    end
    wait_idle();
    foreach (lines[i]) begin
      void'(read_line(lines[i]));
      void'(read_line(lines[i] + 30'd4));
    end
    wait_settled();
    if (model.tree_reads_seen != 0) begin
      fail($sformatf("%0d tree lines read on an empty tree", model.tree_reads_seen));
    end

    // A range of size zero protects nothing
    earlier = model.writes_seen;
    queue_configuration(run_key, 2'd1, 29'd0, 7'd8);
    foreach (lines[i]) begin
      void'(write_line(lines[i], random_line()));
      void'(read_line(lines[i]));
    end
    wait_settled();
    if (model.writes_seen - earlier != lines.size()) begin
      fail("writes under an empty range did not all reach memory");
    end
  endtask

  task automatic test_review();
    address_t target;
    address_t hot;
    address_t leaf;
    line_t saved;
    int earlier;

    // R3: read after write on one line, forwarded counter, status within its bound
    target = line_at(2, 4000);
    void'(write_line(target, random_line()));
    void'(read_line(target));
    wait_settled();
    note($sformatf("REVIEW R3 pass: read after write status %0d cycles after the last dn_rsp_ beat", model.last_status_latency));

    // R8: a write under a leaf line whose check is slow and then fails never reaches memory
    for (int slot = 0; slot < 2; slot++) begin
      void'(write_line(leaf_line(0, 44, slot), random_line()));
    end
    wait_settled();
    evict_leaf(0, 44);
    wait_settled();
    leaf = leaf_tree_line(0, 44);
    saved = model.dram_data[leaf];
    model.dram_data[leaf] = saved ^ (line_t'(1) << 7);
    channel_tree_delay = 400ns;
    model.require_event(EVENT_TREE_FAIL, leaf);
    void'(write_refused(leaf_line(0, 44, 0), random_line()));
    void'(read_expecting(leaf_line(0, 44, 1), STATUS_POISON));
    void'(read_expecting(leaf_line(0, 44, 2), STATUS_POISON));
    void'(read_expecting(leaf_line(0, 44, 3), STATUS_POISON));
    // More requests queue behind the failing fill, so one of them decides its tag hit in the cycle
    // that the failure is reported.
    for (int slot = 4; slot < 8; slot++) begin
      if (slot % 3 == 1) begin
        void'(write_refused(leaf_line(0, 44, slot), random_line()));
      end else begin
        void'(read_expecting(leaf_line(0, 44, slot), STATUS_POISON));
      end
    end
    wait_settled();
    model.check_events();
    channel_tree_delay = 0;
    model.dram_data[leaf] = saved;
    void'(read_line(leaf_line(0, 44, 0)));
    wait_settled();
    note("REVIEW R8 pass: the refused write never reached dn_req_");

    // A new key drops the cached L1 line that counts leaf 44, so the tree starts empty again
    void'(write_line(leaf_line(0, 44, 2), random_line()));
    wait_settled();
    earlier = model.tree_reads_seen;
    run_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    queue_configuration(run_key);
    for (int slot = 0; slot < 3; slot++) begin
      void'(read_line(leaf_line(0, 44, slot)));
    end
    void'(write_line(leaf_line(0, 44, 3), random_line()));
    void'(read_line(leaf_line(0, 44, 3)));
    wait_settled();
    if (model.tree_reads_seen != earlier) begin
      fail($sformatf("%0d tree lines read after a KEY load emptied the tree", model.tree_reads_seen - earlier));
    end

    // C4: write and read of one line queued around the write that re-signs its group
    hot = leaf_line(1, 50, 9);
    for (int n = 0; n < 127; n++) begin
      void'(write_line(hot, random_line()));
      if (n % 32 == 31) begin
        wait_idle();
      end
    end
    wait_settled();
    earlier = model.resign_count;
    void'(write_line(hot, random_line()));
    void'(read_line(hot));
    void'(write_line(leaf_line(1, 50, 10), random_line()));
    void'(read_line(leaf_line(1, 50, 10)));
    void'(write_line(hot, random_line()));
    void'(read_line(hot));
    wait_settled();
    model.check_events();
    if (model.resign_count == earlier) begin
      fail("C4 case did not re-sign its group");
    end
    note("REVIEW C4 pass: reads around a re-sign return their data with status ok");

    // C5: resets of either side between the two beats of a read response
    channel_beat_gap = 12;
    for (int which = 0; which < 2; which++) begin
      target = line_at(3, 4100 + which);
      void'(write_line(target, random_line()));
      wait_settled();
      void'(read_line(target));
      while (!(last_read_address == target && last_response_start_time > last_read_accept_time) && !failed) begin
        @(posedge clk_mc);
      end
      cycles(4);
      #(RESET_SKEW);
      pulse_reset(which, target);
      recover(which);
      void'(read_line(target));
      wait_settled();
    end
    channel_beat_gap = 0;
    note("REVIEW C5 pass: resets between response beats leave no cut or repeated beat");

    // C6: R(A) then W(A), with the read's response lost to a channel reset
    target = line_at(0, 4200);
    void'(write_line(target, random_line()));
    wait_settled();
    void'(read_line(target));
    void'(write_line(target, random_line()));
    while (!(last_read_address == target && channel_reads_outstanding > 0) && !failed) begin
      @(posedge clk_mc);
    end
    #(30ns + RESET_SKEW);
    pulse_mc_reset();
    void'(read_line(target));
    wait_settled();
    note("REVIEW C6 pass: the read sent again returned the data of its time");
  endtask

  // LINES THAT MUST NOT BE SENT
  bit barred [address_t];
  int barred_seen = 0;

  always @(posedge clk_mc) begin
    if (dn_req_valid && dn_req_ready && dn_req_last && barred.exists(dn_req_addr)) begin
      barred_seen++;
      fail($sformatf("downstream request (write %0d) for %h, which must not be sent", dn_req_write, dn_req_addr));
    end
  end

  // A range end that cuts leaf group 10 in every slice, and a re-sign of that group in slice 1
  task automatic test_range_end();
    address_t hot;
    int earlier;
    queue_configuration(run_key, 2'd0, 29'(4 * (64 * 10 + 20)));
    wait_idle();
    for (int slot = 20; slot < 64; slot++) begin
      barred[leaf_line(1, 10, slot)] = 1;
    end
    hot = leaf_line(1, 10, 3);
    for (int n = 0; n < 127; n++) begin
      void'(write_line(hot, random_line()));
      if (n % 32 == 31) begin
        wait_idle();
      end
    end
    wait_settled();
    earlier = model.resign_count;
    void'(write_line(hot, random_line()));
    void'(read_line(hot));
    for (int slot = 0; slot < 20; slot++) begin
      void'(read_line(leaf_line(1, 10, slot)));
    end
    wait_settled();
    model.check_events();
    if (model.resign_count == earlier) begin
      fail("the group was not re-signed");
    end
    note($sformatf("range end: %0d downstream requests for lines beyond the range", barred_seen));
  endtask

  // RANGE loaded after reset without KEY, then an all-zero KEY
  task automatic test_key_missing();
    line_t range;
    int earlier;
    assert_core_reset();
    rst_mc_n = 1'b0;
    #(reset_length);
    rst_mc_n = 1'b1;
    release_core_reset();
    range = '0;
    range[60:32] = FULL_RANGE;
    range[102:96] = TREE_BASE;
    config_write(REGISTER_RANGE, range);
    wait_idle();
    earlier = model.tree_reads_seen + model.tree_writes_seen;
    void'(write_line(30'h04f5_9da3, random_line()));
    void'(read_line(30'h04f5_9da3));
    for (int slice = 0; slice < 4; slice++) begin
      void'(read_line(line_at(slice, 900)));
    end
    wait_settled();
    if (model.tree_reads_seen + model.tree_writes_seen != earlier) begin
      fail($sformatf("%0d tree lines sent with no key loaded", model.tree_reads_seen + model.tree_writes_seen - earlier));
    end

    // the model expects these writes signed under the zero key
    config_write(REGISTER_KEY, '0);
    wait_idle();
    for (int slice = 0; slice < 4; slice++) begin
      void'(write_line(line_at(slice, 77), random_line()));
      void'(read_line(line_at(slice, 77)));
    end
    wait_settled();
  endtask

  // LEAF FILL THAT FAILS ITS CHECK
  // Where the second request of a case met the leaf line
  localparam int BEFORE_DATA = 0;     // taken before the first fetch's data came back
  localparam int SAME_FETCH = 1;      // taken after that, and served by the same fetch
  localparam int FETCHED_AGAIN = 2;   // the first fill had failed and the line was fetched again

  function automatic int events_of(input logic [1:0] kind, input address_t address);
    if (!model.events_seen.exists({kind, address})) begin
      return 0;
    end
    return model.events_seen[{kind, address}];
  endfunction

  // Checks that every fetch of the leaf line failed and raised one tree_fail
  function automatic void check_leaf_failures(input address_t leaf, input int fetches, input int events, input string when);
    if (fetches == 0) begin
      fail($sformatf("leaf line %h never fetched %s", leaf, when));
    end
    if (events != fetches) begin
      fail($sformatf("%0d tree_fail events for %0d fetches of leaf line %h %s", events, fetches, leaf, when));
    end
  endfunction

  // A read starts the fill of a leaf line whose stored MAC has bit 0 flipped, and a read or write to
  // another line of its group follows at the given spacing
  task automatic fill_fail_case(input int number, input int latency, input int spacing, input bit write,
                                output int moment);
    int slice;
    logic [25:0] group;
    address_t leaf;
    address_t second;
    int first_id;
    int second_id;
    int reads_before;
    int events_before;
    int fetches;
    realtime start;
    bit data_back;
    bit reported;
    string kind;
    string when;

    // Fresh tree with the upper path resident and checked, and the leaf line not cached
    slice = (number / 2) % 4;
    group = upper_path_index(0) + 26'((1 + number % 50) << 6);
    leaf = leaf_tree_line(slice, int'(group[25:6]));
    plant_upper_paths(1);
    plant_upper_path(slice, group);
    void'(read_line(upper_path_line(slice, 0, 0)));
    wait_settled();

    model.dram_mac[leaf] = model.dram_mac[leaf] ^ 28'd1;
    model.require_event(EVENT_TREE_FAIL, leaf);
    reads_before = reads_of(leaf);
    events_before = events_of(EVENT_TREE_FAIL, leaf);
    second = line_at(slice, int'(group) + 11);
    start = $realtime;
    first_id = read_expecting(line_at(slice, int'(group) + 7), STATUS_POISON);
    wait_accepted(first_id);

    // Queued between two edges, so the home agent shows it on the next edge and a read is taken on the
    // edge after that
    wait_until(model.accept_time_by_id[first_id] + (spacing - 2) * core_period + RESET_SKEW);
    if (write) begin
      kind = "write";
      barred[second] = 1;
      second_id = write_refused(second, random_line());
    end else begin
      kind = "read";
      second_id = read_expecting(second, STATUS_POISON);
    end
    wait_accepted(second_id);
    reported = events_of(EVENT_TREE_FAIL, leaf) > events_before;
    data_back = 0;
    if (model.response_end_time.exists(leaf)) begin
      data_back = model.response_end_time[leaf] > start;
    end
    when = "before the leaf data";
    if (reported) begin
      when = "after tree_fail";
    end else if (data_back) begin
      when = "after the leaf data";
    end
    note($sformatf("fill_fail %0d ns: %s %0d cycles after the read, %s", latency, kind,
                   cycles_between(model.accept_time_by_id[first_id], model.accept_time_by_id[second_id]), when));
    wait_settled();
    fetches = reads_of(leaf) - reads_before;
    check_leaf_failures(leaf, fetches, events_of(EVENT_TREE_FAIL, leaf) - events_before, "by the two requests");
    if (reported && fetches < 2) begin
      fail($sformatf("a request taken after the tree_fail of leaf line %h was served without fetching it again", leaf));
    end
    moment = BEFORE_DATA;
    if (fetches >= 2) begin
      moment = FETCHED_AGAIN;
    end else if (data_back) begin
      moment = SAME_FETCH;
    end

    // The failed line is not installed, so a later read fetches and checks it again
    reads_before = reads_of(leaf);
    events_before = events_of(EVENT_TREE_FAIL, leaf);
    void'(read_expecting(line_at(slice, int'(group) + 13), STATUS_POISON));
    wait_settled();
    model.check_events();
    check_leaf_failures(leaf, reads_of(leaf) - reads_before, events_of(EVENT_TREE_FAIL, leaf) - events_before,
                        "by the read that followed");
    barred.delete(second);
  endtask

  task automatic test_fill_fail();
    int latencies [3];
    int number;
    latencies = '{45, 60, 75};
    number = 0;
    foreach (latencies[i]) begin
      int moments [3];
      moments = '{0, 0, 0};
      channel_read_latency = latencies[i] * 1ns;
      // Every spacing is run, because a request that meets the end of the check can go wrong in
      // one cycle alone
      for (int spacing = 40; spacing <= 190 && !failed; spacing++) begin
        for (int write = 0; write < 2 && !failed; write++) begin
          int moment;
          fill_fail_case(number, latencies[i], spacing, write, moment);
          moments[moment]++;
          number++;
        end
      end
      note($sformatf("fill_fail %0d ns: %0d second requests before the leaf data, %0d after it on the same fetch, %0d fetched again",
                     latencies[i], moments[BEFORE_DATA], moments[SAME_FETCH], moments[FETCHED_AGAIN]));
      if (!failed && moments[SAME_FETCH] == 0) begin
        fail($sformatf("no second request met the leaf fill at %0d ns after its data came back", latencies[i]));
      end
    end
    channel_read_latency = 60ns;
  endtask

  // MAIN
  initial begin
    bench_init();
    clk_core = 1'b0;
    clk_mc = 1'b0;
    rst_core_n = 1'b0;
    rst_mc_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    finishing = 0;
    deadline = 0;
    idle_since = 0;
    feed_on = 0;
    feed_mode = 0;
    feed_count = 0;
    measuring = 0;
    stalled_cycles = 0;
    idle_cycles = 0;
    run_cycles = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns * 1ns;
    reset_length = 16.0 * period_ns * 1ns > 32 * MC_HALF_PERIOD ? 16.0 * period_ns * 1ns : 32 * MC_HALF_PERIOD;
    reset_length = reset_length + 0.01ns;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    fork
      forever #(period_ns * 0.5ns) clk_core = ~clk_core;
      begin
        #(0.37ns);
        forever #(MC_HALF_PERIOD) clk_mc = ~clk_mc;
      end
    join_none

    if (!empty_hash_matches()) begin
      fail("the BLAKE3 compression does not give the hash of the empty input");
    end
    case (test)
      "rebase": deadline = 160us;
      "fill_fail": deadline = 2000us;
      "workload", "rates", "reset_core", "reset_mc", "reset_both": deadline = 80us;
      default: deadline = 30us;
    endcase
    start_engine();

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "rates": test_rates();
      "ordering": test_ordering();
      "rebase": test_rebase();
      "integrity": test_integrity();
      "backpressure": test_backpressure();
      "reset_core": test_reset(0);
      "reset_mc": test_reset(1);
      "reset_both": test_reset(2);
      "power_up": test_power_up();
      "review": test_review();
      "range_end": test_range_end();
      "key_missing": test_key_missing();
      "fill_fail": test_fill_fail();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_settled();
    model.check_events();
    end_run();
  end

endmodule
