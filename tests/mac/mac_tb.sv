// Unit testbench of the MAC unit against a reference compression and the model's vectors.
module mac_tb;

  localparam int IDLE_LATENCY = 44;       // accepting cycle to done_valid on an idle unit
  localparam int LATENCY_LIMIT = 46;
  localparam int VECTOR_SLOTS = 64;
  localparam int RECORD_BITS = 928;
  localparam int SATURATION_JOBS = 120;
  localparam int WINDOW_PERIODS = 20;     // throughput window in units of 42 cycles
  localparam int RANDOM_JOBS = 600;
  localparam int CYCLE_LIMIT = 100000;

  localparam logic [127:0] IV = {32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667};
  localparam logic [63:0] SCHEDULE = {4'd8, 4'd15, 4'd14, 4'd9, 4'd5, 4'd12, 4'd11, 4'd1, 4'd13, 4'd4, 4'd0, 4'd7, 4'd10, 4'd3, 4'd6, 4'd2};

  typedef struct packed {
    logic [511:0] line;
    logic [63:0]  counter;
    logic [31:0]  length;
    logic [31:0]  flags;
  } job_t;

  // REFERENCE COMPRESSION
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

  function automatic logic [27:0] reference_mac(input logic [255:0] key_value, input job_t job);
    logic [31:0] v [16];
    logic [31:0] m [16];
    logic [31:0] next [16];
    logic [511:0] line;
    line = job.line;
    for (int index = 0; index < 8; index++) begin
      v[index] = key_value[32*index +: 32];
    end
    for (int index = 0; index < 4; index++) begin
      v[8+index] = IV[32*index +: 32];
    end
    v[12] = job.counter[31:0];
    v[13] = job.counter[63:32];
    v[14] = job.length;
    v[15] = job.flags;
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
        next[index] = m[SCHEDULE[4*index +: 4]];
      end
      for (int index = 0; index < 16; index++) begin
        m[index] = next[index];
      end
    end
    return v[0][27:0] ^ v[8][27:0];
  endfunction

  // DEVICE UNDER TEST
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [255:0] key = '0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [255:0] job_data = '0;
  logic [63:0]  job_counter = '0;
  logic [31:0]  job_length = '0;
  logic [31:0]  job_flags = '0;
  logic [7:0]   job_id = '0;
  logic [255:0] job_tail = '0;
  logic         done_valid;
  logic [7:0]   done_id;
  logic [27:0]  done_mac;
  logic         busy;

  mie_mac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .key         (key),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_data    (job_data),
    .job_counter (job_counter),
    .job_length  (job_length),
    .job_flags   (job_flags),
    .job_id      (job_id),
    .job_tail    (job_tail),
    .done_valid  (done_valid),
    .done_id     (done_id),
    .done_mac    (done_mac),
    .busy        (busy)
  );

  always #5 clk = ~clk;

  // SCOREBOARD
  job_t        offered = '0;               // job on the job port, driven with the port
  logic        offered_vector = 1'b0;      // its MAC also comes from the vector file
  logic [27:0] offered_file_mac = '0;
  logic         tail_due = 1'b0;           // the job port accepted at the last rising edge
  logic [255:0] due_tail = '0;
  longint      cycle = 0;
  bit          reset_seen = 1'b0;
  int          passed = 0;
  int          failed = 0;
  int          outstanding = 0;
  int          accepted = 0;
  int          completed = 0;
  int          idle_latency_worst = 0;
  int          idle_latency_best = 1000;
  int          idle_jobs = 0;
  int          vector_jobs = 0;
  bit          pending [256];
  logic [27:0] expected_mac [256];
  logic [27:0] file_mac [256];
  bit          file_checked [256];
  longint      accept_cycle [256];
  bit          accepted_idle [256];
  longint      done_cycle [$];

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // The monitor samples at the falling edge and the driver changes inputs just after it, so no sampling order depends on the simulator.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "testbench stalled with %0d jobs in flight", outstanding);

    if (done_valid) begin
      check(pending[done_id], $sformatf("done for id %0d that is not in flight", done_id));
      if (pending[done_id]) begin
        check(done_mac == expected_mac[done_id], $sformatf("id %0d MAC %07h, reference %07h", done_id, done_mac, expected_mac[done_id]));
        if (file_checked[done_id])
          check(done_mac == file_mac[done_id], $sformatf("id %0d MAC %07h, model %07h", done_id, done_mac, file_mac[done_id]));
        if (accepted_idle[done_id]) begin
          idle_jobs++;
          if (cycle - accept_cycle[done_id] > idle_latency_worst)
            idle_latency_worst = int'(cycle - accept_cycle[done_id]);
          if (cycle - accept_cycle[done_id] < idle_latency_best)
            idle_latency_best = int'(cycle - accept_cycle[done_id]);
          check(cycle - accept_cycle[done_id] == IDLE_LATENCY, $sformatf("idle latency %0d", cycle - accept_cycle[done_id]));
        end
        pending[done_id] = 1'b0;
        outstanding--;
        completed++;
        done_cycle.push_back(cycle);
      end
    end

    if (reset_seen)
      check(!$isunknown({job_ready, done_valid, busy}), "control output unknown after reset");

    if (!rst_n) begin
      reset_seen = 1'b1;
      check(!job_ready, "job_ready during reset");
      for (int id = 0; id < 256; id++) begin
        pending[id] = 1'b0;
      end
      outstanding = 0;
    end else begin
      check(busy == (outstanding > 0), $sformatf("busy %0d with %0d jobs in flight", busy, outstanding));
    end

  end

  function automatic void record_acceptance();
    check(!pending[job_id], $sformatf("id %0d reused while in flight", job_id));
    pending[job_id] = 1'b1;
    expected_mac[job_id] = reference_mac(key, offered);
    file_mac[job_id] = offered_file_mac;
    file_checked[job_id] = offered_vector;
    accept_cycle[job_id] = cycle;
    accepted_idle[job_id] = !busy;
    outstanding++;
    accepted++;
    tail_due = 1'b1;
    due_tail = offered.line[511:256];
  endfunction

  // The tail is valid only in the cycle after acceptance, so any other cycle carries noise.
  always @(posedge clk) begin
    #1;
    if (tail_due) begin
      job_tail = due_tail;
      tail_due = 1'b0;
    end else
      job_tail = {8{$urandom()}};
  end

  // STIMULUS
  logic [RECORD_BITS-1:0] vectors [VECTOR_SLOTS];
  logic [7:0]             next_id = '0;

  function automatic job_t random_job();
    job_t job;
    logic [511:0] line;
    for (int index = 0; index < 16; index++) begin
      line[32*index +: 32] = $urandom();
    end
    job.line = line;
    job.counter = {$urandom(), $urandom()};
    job.length = {2'b00, 30'($urandom())};
    job.flags = ($urandom_range(0, 3) == 0) ? $urandom() : 32'($urandom_range(0, 4));
    return job;
  endfunction

  task automatic offer(input job_t job, input bit from_file, input logic [27:0] model_mac);
    job_valid = 1'b1;
    job_data = job.line[255:0];
    job_counter = job.counter;
    job_length = job.length;
    job_flags = job.flags;
    job_id = next_id;
    offered = job;
    offered_vector = from_file;
    offered_file_mac = model_mac;
    #1;
    while (!job_ready) begin
      idle_cycles(1);
      #1;
    end
    record_acceptance();
    idle_cycles(1);
    next_id = next_id + 8'd1;
    job_valid = 1'b0;
    job_data = {8{$urandom()}};
    job_counter = {$urandom(), $urandom()};
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic wait_drained();
    while (outstanding != 0 || busy) begin
      @(posedge clk);
    end
    idle_cycles(3);
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    idle_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic run_vectors();
    int count;
    count = 0;
    for (int index = 0; index < VECTOR_SLOTS; index++) begin
      logic [255:0] vector_key;
      job_t         job;
      logic [31:0]  model_mac;
      if (vectors[index][31:28] == 4'hF)
        break;
      {vector_key, job, model_mac} = vectors[index];
      check(reference_mac(vector_key, job) == model_mac[27:0], $sformatf("vector %0d: reference and model disagree", index));
      if (vector_key != key) begin
        wait_drained();
        key = vector_key;
        idle_cycles(1);
      end
      offer(job, 1'b1, model_mac[27:0]);
      count++;
    end
    vector_jobs = count;
    check(count > 0, "no vectors read");
    wait_drained();
  endtask

  task automatic run_idle_latency();
    for (int offset = 0; offset < 6; offset++) begin
      idle_cycles(offset);
      offer(random_job(), 1'b0, '0);
      wait_drained();
    end
  endtask

  task automatic run_saturation(output real starts_per_period);
    int first_done;
    int window_start;
    int window_count;
    first_done = done_cycle.size();
    for (int index = 0; index < SATURATION_JOBS; index++) begin
      offer(random_job(), 1'b0, '0);
    end
    wait_drained();
    window_start = int'(done_cycle[first_done + 6]);
    window_count = 0;
    for (int index = first_done; index < done_cycle.size(); index++) begin
      if (done_cycle[index] >= window_start && done_cycle[index] < window_start + 42 * WINDOW_PERIODS)
        window_count++;
    end
    starts_per_period = real'(window_count) / WINDOW_PERIODS;
    check(window_count == 3 * WINDOW_PERIODS, $sformatf("%0d completions in %0d cycles", window_count, 42 * WINDOW_PERIODS));
  endtask

  task automatic run_random();
    for (int index = 0; index < RANDOM_JOBS; index++) begin
      if (index % 150 == 149) begin
        wait_drained();
        key = {8{$urandom()}};
        idle_cycles(1);
      end
      if ($urandom_range(0, 2) != 0)
        idle_cycles($urandom_range(0, 30));
      offer(random_job(), 1'b0, '0);
    end
    wait_drained();
  endtask

  task automatic run_resets();
    for (int trial = 0; trial < 8; trial++) begin
      for (int index = 0; index < 4; index++) begin
        offer(random_job(), 1'b0, '0);
      end
      idle_cycles($urandom_range(0, 50));
      job_valid = 1'b1;
      apply_reset(1 + trial % 3);
      offer(random_job(), 1'b0, '0);
      wait_drained();
    end
  endtask

  // SEQUENCE
  initial begin
    string vector_path;
    real   starts_per_period;

    for (int index = 0; index < VECTOR_SLOTS; index++) begin
      vectors[index] = '1;
    end
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "tests/cases/mac_vectors.txt";
    $readmemh(vector_path, vectors);

    idle_cycles(2);
    apply_reset(3);
    idle_cycles(2);

    run_vectors();
    run_idle_latency();
    run_saturation(starts_per_period);
    run_random();
    run_resets();

    check(outstanding == 0, "jobs left in flight");
    check(idle_jobs > 0, "no idle latency measured");
    check(idle_latency_worst <= LATENCY_LIMIT, "idle latency over the limit");

    $display("mac vectors from the model: %0d", vector_jobs);
    $display("mac jobs accepted %0d, completed %0d", accepted, completed);
    $display("mac idle latency cycles: %0d to %0d over %0d jobs", idle_latency_best, idle_latency_worst, idle_jobs);
    $display("mac starts per 42 cycles: %0.2f", starts_per_period);
    $display("mac: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "mac testbench failed");
    $finish;
  end

endmodule
