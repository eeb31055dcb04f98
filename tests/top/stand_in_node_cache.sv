// Node cache stand-in for the top bench: tree-line traffic, answers, jobs and config checks.
module mie_node_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   cfg_tree_base,
  input  logic         cfg_invalidate,
  input  logic         cfg_roots_lo,
  input  logic         cfg_roots_hi,
  input  logic [511:0] cfg_roots,
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [7:0]   req_op,
  input  logic [79:0]  req_index,
  input  logic [31:0]  req_tag,
  output logic         ans_valid,
  input  logic         ans_ready,
  output logic [1:0]   ans_slice,
  output logic [7:0]   ans_tag,
  output logic [63:0]  ans_counter,
  output logic         ans_fail,
  input  logic [3:0]   job_credit_free,
  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_slice,
  output logic [7:0]   job_id,
  output logic [29:0]  job_addr,
  output logic [2:0]   job_level,
  output logic [63:0]  job_counter,
  output logic [511:0] job_line,
  input  logic [3:0]   done_valid,
  input  logic [31:0]  done_id,
  input  logic [111:0] done_mac,
  output logic         dnq_valid,
  input  logic         dnq_ready,
  output logic         dnq_write,
  output logic [7:0]   dnq_tag,
  output logic [29:0]  dnq_addr,
  output logic [27:0]  dnq_mac,
  output logic [511:0] dnq_line,
  input  logic         dnq_accept,
  input  logic         mc_restart,
  input  logic         rsp_valid,
  input  logic [7:0]   rsp_tag,
  input  logic [511:0] rsp_line,
  input  logic [27:0]  rsp_mac,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [1:0]   ev_kind,
  output logic [29:0]  ev_addr,
  output logic         idle
);

  import top_tb_pkg::*;

  typedef struct {
    bit         write;
    bit [7:0]   tag;
    bit [29:0]  addr;
    bit [511:0] line;
    bit         sent;
    bit         accepted;
    bit         answered;
  } operation_t;

  operation_t operations[$];
  int         awaiting[$];                  // operation numbers, in dn_req_ order
  int         numbers[$];                   // operation number of each queue slot
  int         next_number;
  int         sending;
  bit [511:0] tree_memory [bit [29:0]];
  bit         tree_unknown [bit [29:0]];    // a write to the line was cut by a core reset
  bit         traffic_on;
  bit         events_on;
  bit [7:0]   read_tag;
  bit [7:0]   answer_tag [4];
  bit [31:0]  version;
  int         job_busy [4];
  bit [7:0]   job_expected [4];
  bit [7:0]   next_job;
  int         event_count;
  int         event_burst;
  int         phase_count;
  bit         active;

  assign req_ready = '1;

  // Versions run on through resets, so no two writes ever carry the same line.
  initial begin
    version = 32'h1000_0000;
    traffic_on = $test$plusargs("node_traffic");
    events_on = $test$plusargs("events");
  end

  function automatic int find(int number);
    foreach (numbers[index]) begin
      if (numbers[index] == number)
        return index;
    end
    return -1;
  endfunction

  function automatic bit line_busy(bit [29:0] addr);
    foreach (operations[index]) begin
      if (operations[index].addr == addr)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int index;
    operation_t operation;
    bit [29:0] addr;
    bit [511:0] expected;
    if (!rst_n) begin
      foreach (operations[position]) begin
        if (operations[position].write)
          tree_unknown[operations[position].addr] = 1'b1;
      end
      operations.delete();
      numbers.delete();
      awaiting.delete();
      next_number = 0;
      sending = -1;
      read_tag = 8'h80;
      next_job = '0;
      event_count = 0;
      event_burst = 0;
      phase_count = 0;
      active = 1'b0;
      foreach (answer_tag[slice]) begin
        answer_tag[slice] = '0;
        job_busy[slice] = 0;
      end
      dnq_valid <= 1'b0;
      ans_valid <= 1'b0;
      job_valid <= 1'b0;
      ev_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      // Traffic comes in windows of 600 cycles with 400 quiet cycles before each, so that
      // initialization and config requests find the node cache idle.
      phase_count = phase_count + 1;
      if (phase_count == 1000)
        phase_count = 0;
      active = traffic_on && phase_count >= 400;

      // CONFIG
      if (cfg_roots_lo && cfg_roots != config_pattern(4'd2))
        $error("node cache: ROOTS_LO content wrong");
      if (cfg_roots_hi && cfg_roots != config_pattern(4'd3))
        $error("node cache: ROOTS_HI content wrong");
      if (cfg_tree_base != 7'd0 && cfg_tree_base != RANGE_TREE_BASE)
        $error("node cache: tree base %h", cfg_tree_base);

      // FETCHED LINES
      if (rsp_valid) begin
        index = -1;
        foreach (operations[position]) begin
          if (!operations[position].write && operations[position].tag == rsp_tag && operations[position].sent
              && !operations[position].answered)
            index = position;
        end
        if (index < 0)
          $error("node cache: unexpected line for tag %h", rsp_tag);
        else begin
          addr = operations[index].addr;
          expected = line_pattern(32'hFFFF_FFFF, addr);
          if (tree_memory.exists(addr))
            expected = tree_memory[addr];
          if ((rsp_line != expected && !tree_unknown.exists(addr)) || rsp_mac != line_mac(rsp_line, addr))
            $error("node cache: fetched line %h wrong", addr);
          operations[index].answered = 1'b1;
        end
      end

      // ACCEPTS
      if (dnq_accept) begin
        if (awaiting.size() == 0)
          $error("node cache: dnq_accept with no line outstanding");
        else begin
          index = find(awaiting[0]);
          operations[index].accepted = 1'b1;
          void'(awaiting.pop_front());
        end
      end
      for (int position = operations.size() - 1; position >= 0; position--) begin
        if (operations[position].accepted && (operations[position].write || operations[position].answered)) begin
          operations.delete(position);
          numbers.delete(position);
        end
      end

      // SEND
      if (mc_restart) begin
        awaiting.delete();
        foreach (operations[position]) begin
          if (!operations[position].accepted || (!operations[position].write && !operations[position].answered)) begin
            operations[position].sent = 1'b0;
            operations[position].accepted = 1'b0;
          end
        end
        sending = -1;
        dnq_valid <= 1'b0;
      end else begin
        if (dnq_valid && dnq_ready) begin
          index = find(sending);
          operations[index].sent = 1'b1;
          awaiting.push_back(sending);
          sending = -1;
          dnq_valid <= 1'b0;
        end
        if (active && operations.size() < 4 && $urandom_range(0, 15) == 0) begin
          addr = TREE_BASE_ADDR + 30'($urandom_range(0, 11));
          if (!line_busy(addr)) begin
            operation.write = $urandom_range(0, 1) == 1;
            operation.addr = addr;
            operation.sent = 1'b0;
            operation.accepted = 1'b0;
            operation.answered = 1'b0;
            if (operation.write) begin
              version = version + 1;
              operation.line = line_pattern(version, addr);
              operation.tag = 8'h80;
              tree_memory[addr] = operation.line;
              if (tree_unknown.exists(addr))
                tree_unknown.delete(addr);
            end else begin
              operation.line = '0;
              operation.tag = read_tag;
              read_tag = {1'b1, 7'(read_tag + 8'd1)};
            end
            operations.push_back(operation);
            numbers.push_back(next_number);
            next_number = next_number + 1;
          end
        end
        if (sending < 0) begin
          foreach (operations[position]) begin
            if (sending < 0 && !operations[position].sent) begin
              sending = numbers[position];
              dnq_valid <= 1'b1;
              dnq_write <= operations[position].write;
              dnq_tag <= operations[position].tag;
              dnq_addr <= operations[position].addr;
              dnq_mac <= operations[position].write ? line_mac(operations[position].line, operations[position].addr) : '0;
              dnq_line <= operations[position].line;
            end
          end
        end
      end

      // ANSWERS
      if (ans_valid && ans_ready) begin
        answer_tag[ans_slice] = answer_tag[ans_slice] + 8'd1;
        ans_valid <= 1'b0;
      end else if (active && !ans_valid && $urandom_range(0, 19) == 0) begin
        index = $urandom_range(0, 3);
        ans_slice <= 2'(index);
        ans_tag <= answer_tag[index];
        ans_valid <= 1'b1;
      end

      // JOBS
      for (int slice = 0; slice < 4; slice++) begin
        if (done_valid[slice]) begin
          if (job_busy[slice] == 0 || done_id[8*slice +: 8] != job_expected[slice]
              || done_mac[28*slice +: 28] != line_mac(line_pattern(32'(job_expected[slice]), TREE_BASE_ADDR + 30'(slice)),
                                                      TREE_BASE_ADDR + 30'(slice)))
            $error("node cache: job done from slice %0d wrong", slice);
          job_busy[slice] = 0;
        end
      end
      if (job_valid && job_ready) begin
        job_valid <= 1'b0;
        job_busy[job_slice] = 1;
        job_expected[job_slice] = job_id;
      end else if (active && !job_valid && $urandom_range(0, 39) == 0) begin
        index = $urandom_range(0, 3);
        if (job_credit_free[index] && job_busy[index] == 0) begin
          job_valid <= 1'b1;
          job_slice <= 2'(index);
          job_id <= next_job;
          job_addr <= TREE_BASE_ADDR + 30'(index);
          job_level <= 3'd2;
          job_counter <= 64'(next_job);
          job_line <= line_pattern(32'(next_job), TREE_BASE_ADDR + 30'(index));
          next_job = next_job + 8'd1;
        end
      end

      // EVENTS
      if (ev_valid && ev_ready)
        ev_valid <= 1'b0;
      if (events_on && (!ev_valid || ev_ready)) begin
        if (event_burst == 0 && $urandom_range(0, 99) == 0)
          event_burst = $urandom_range(1, 12);
        if (event_burst != 0) begin
          event_burst = event_burst - 1;
          ev_valid <= 1'b1;
          ev_kind <= 2'd2;
          ev_addr <= {3'd4, 27'(event_count)};
          event_count = event_count + 1;
        end
      end

      idle <= operations.size() == 0 && !ans_valid && !job_valid && job_busy[0] == 0 && job_busy[1] == 0
              && job_busy[2] == 0 && job_busy[3] == 0;
    end
  end

  // Answers carry the slice's next tag and its counter pattern.
  always_comb begin
    ans_counter = answer_counter(ans_slice, ans_tag);
    ans_fail = ans_tag[0];
  end

endmodule
