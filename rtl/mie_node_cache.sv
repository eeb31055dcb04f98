// Upper-tree node cache with its fetch, check, victim and re-sign sequencing.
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

  localparam int ENTRIES = 16;
  localparam int CHILD_LIMIT = 8;         // re-sign children in flight
  localparam logic [1:0] EVENT_TREE_FAIL = 2'd2;
  localparam logic [1:0] EVENT_REBASE_FAIL = 2'd3;

  typedef enum logic [1:0] {
    KIND_FILL,
    KIND_VICTIM,
    KIND_CHILD
  } kind_t;

  typedef enum logic [3:0] {
    PHASE_HOLD,         // being set up by the engine
    PHASE_READ,         // read to send
    PHASE_WAIT_DATA,
    PHASE_DATA,         // line in the SRAM, check to start
    PHASE_WAIT_CHECK,
    PHASE_CHECKED,      // MAC matched, parent not yet verified
    PHASE_FAIL,
    PHASE_PARENT,       // victim asks for its parent's increment
    PHASE_SIGN,
    PHASE_WAIT_SIGN,
    PHASE_WRITE,
    PHASE_WAIT_ACK,
    PHASE_FINISH
  } phase_t;

  typedef struct packed {
    logic        busy;
    kind_t       kind;
    phase_t      phase;
    logic [1:0]  level;            // 0 leaf, 1 L1, 2 L2, 3 L3
    logic [1:0]  slice;
    logic [19:0] index;            // leaf-aligned position
    logic [6:0]  line;             // cache line, or the scratch line of a child
    logic        pin;              // parent_line stays resident and is not re-signed
    logic [6:0]  parent_line;
    logic        parent_pending;   // parent still filling under parent_entry
    logic [3:0]  parent_entry;
    logic        parent_failed;
    logic        own_fail;
    logic [27:0] mac;
    logic        wait_any;
    logic        wait_entry;
    logic [3:0]  wait_id;
    logic        in_ring;          // request sent and not yet acknowledged
  } entry_t;

  typedef enum logic [2:0] {
    RESULT_MISS,
    RESULT_USABLE,
    RESULT_FILLING,
    RESULT_WAIT_ENTRY,
    RESULT_WAIT_ANY
  } result_t;

  typedef enum logic [2:0] {
    HEAD_EMPTY,
    HEAD_READY,
    HEAD_WAIT_ENTRY,
    HEAD_WAIT_ANY,
    HEAD_FAILED
  } head_t;

  typedef enum logic [2:0] {
    RESIGN_IDLE,
    RESIGN_DRAIN,
    RESIGN_SPAWN,
    RESIGN_WAIT,
    RESIGN_FINISH
  } resign_t;

  typedef enum logic [5:0] {
    S_INIT,
    S_IDLE,
    S_SWEEP,
    S_WALK,
    S_LOOK,
    S_LOOK_DECIDE,
    S_DOWN,
    S_PARENT_LOAD,
    S_PARENT_SUM,
    S_ZERO_TAG,
    S_ZERO_STATE,
    S_ZERO_DATA,
    S_FILL_TAG,
    S_FILL_STATE,
    S_USE_LOAD,
    S_USE_PICK,
    S_USE_STORE,
    S_USE_SUM,
    S_USE_STATE,
    S_ANSWER,
    S_SIGN_LOAD,
    S_SEARCH,
    S_SEARCH_DECIDE,
    S_REBASE,
    S_REBASE_BASE,
    S_RESIGN_BASE,
    S_RESIGN_EVENT,
    S_RESIGN_STATE,
    S_FAIL_ANSWER,
    S_ENTRY_FETCH,
    S_ENTRY,
    S_DATA_LOAD,
    S_DATA_SUM,
    S_DATA_ZERO,
    S_DATA_COPY,
    S_JOB_LOAD,
    S_WRITE_LOAD,
    S_REPLAY_FETCH,
    S_REPLAY,
    S_SPAWN,
    S_SPAWN_LOAD,
    S_SPAWN_SUM,
    S_SPAWN_ZERO,
    S_FINISH_LOAD,
    S_FINISH_STORE,
    S_FINISH_STATE
  } state_t;

  typedef struct packed {
    state_t           state;
    logic [7:0]       sweep;
    logic             init_done;
    logic             invalidate_pending;
    logic             from_entry;        // requester is a victim entry
    logic [1:0]       slice;
    logic [3:0]       entry;             // requester or serviced entry
    logic [3:0]       fresh;             // entry created last
    logic             inc;
    logic             replay;
    logic             job_sign;
    logic [7:0]       tag;
    logic [1:0]       target;
    logic [1:0]       level;
    logic [19:0]      index;
    logic [3:0]       step;
    logic [17:0]      tag_word;
    logic [15:0]      state_word;
    logic [8:0]       best_age;
    logic [5:0]       slot;
    logic [7:0]       lru_clock;
    logic [1:0]       head_pointer;
    logic [3:0]       entry_pointer;
    resign_t          resign;
    logic [6:0]       resign_line;
    logic [1:0]       resign_level;
    logic [1:0]       resign_slice;
    logic [19:0]      resign_index;
    logic [63:0]      resign_base;
    logic [6:0]       resign_k;
  } engine_t;

  // ADDRESS ARITHMETIC
  function automatic logic [13:0] index_at(input logic [1:0] level, input logic [19:0] index);
    case (level)
      2'd1: return index[19:6];
      2'd2: return {6'd0, index[19:12]};
      2'd3: return {12'd0, index[19:18]};
      default: return index[13:0];
    endcase
  endfunction

  // Slot of a line at this level inside its parent.
  function automatic logic [5:0] slot_at(input logic [1:0] level, input logic [19:0] index);
    case (level)
      2'd0: return index[5:0];
      2'd1: return index[11:6];
      default: return index[17:12];
    endcase
  endfunction

  function automatic logic [19:0] aligned(input logic [1:0] level, input logic [19:0] index);
    case (level)
      2'd1: return {index[19:6], 6'd0};
      2'd2: return {index[19:12], 12'd0};
      2'd3: return {index[19:18], 18'd0};
      default: return index;
    endcase
  endfunction

  function automatic logic [19:0] victim_position(input logic [1:0] level, input logic [13:0] tag_index);
    if (level == 2'd1)
      return {tag_index, 6'd0};
    else
      return {tag_index[7:0], 12'd0};
  endfunction

  function automatic logic [19:0] child_position(input logic [1:0] level, input logic [19:0] index, input logic [5:0] k);
    case (level)
      2'd1: return {index[19:6], k};
      2'd2: return {index[19:12], k, 6'd0};
      default: return {index[19:18], k, 12'd0};
    endcase
  endfunction

  function automatic logic [17:0] tag_of(input logic [1:0] level, input logic [1:0] slice, input logic [19:0] index);
    return {level, slice, index_at(level, index)};
  endfunction

  function automatic logic [2:0] way_count(input logic [1:0] level);
    case (level)
      2'd1: return 3'd4;
      2'd2: return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  // Lines 0-15 hold L3, 16-47 the two L2 ways, 48-111 the four L1 ways, 112-127 scratch.
  function automatic logic [6:0] line_of(input logic [1:0] level, input logic [1:0] way, input logic [1:0] slice, input logic [19:0] index);
    logic [13:0] position;
    logic [3:0]  set;
    position = index_at(level, index);
    set = {slice, position[1:0]};
    case (level)
      2'd1: return {3'd3 + {1'b0, way}, set};
      2'd2: return {3'd1 + {2'b0, way[0]}, set};
      default: return {3'd0, set};
    endcase
  endfunction

  function automatic logic [29:0] tree_address(input logic [6:0] base, input logic [1:0] level, input logic [1:0] slice, input logic [19:0] index);
    logic [22:0] offset;
    case (level)
      2'd0: offset = {1'b0, index, slice};
      2'd1: offset = {1'b1, 6'd0, index[19:6], slice};
      2'd2: offset = {1'b1, 5'd0, 1'b1, 6'd0, index[19:12], slice};
      default: offset = {1'b1, 5'd0, 1'b1, 5'd0, 1'b1, 6'd0, index[19:18], slice};
    endcase
    return {base, offset};
  endfunction

  function automatic logic [31:0] state_word(input logic valid, input logic verified, input logic dirty, input logic resign, input logic [7:0] stamp);
    return {16'd0, stamp, 4'd0, resign, dirty, verified, valid};
  endfunction

  engine_t eng;
  engine_t eng_next;

  // Per-level walk results and per-slice heads stay out of the engine record, so each is indexed as a plain array.
  logic [3:1][6:0]  result_line_q;
  logic [3:1][6:0]  result_line_n;
  logic [3:1][3:0]  result_owner_q;
  logic [3:1][3:0]  result_owner_n;
  logic [3:1]       result_dirty_q;
  logic [3:1]       result_dirty_n;
  logic [3:1][2:0]  result_q;
  logic [3:1][2:0]  result_n;
  logic [3:1]       victim_found_q;
  logic [3:1]       victim_found_n;
  logic [3:1]       victim_dirty_q;
  logic [3:1]       victim_dirty_n;
  logic [3:1][6:0]  victim_line_q;
  logic [3:1][6:0]  victim_line_n;
  logic [3:1][13:0] victim_index_q;
  logic [3:1][13:0] victim_index_n;
  logic [3:0][3:0]  head_wait_q;
  logic [3:0][3:0]  head_wait_n;
  logic [3:0][2:0]  head_q;
  logic [3:0][2:0]  head_n;
  entry_t [ENTRIES-1:0] ent;

  // INPUT REGISTERS
  logic         clk_response;
  logic         rsp_arrive;     // node response at the port
  logic         rsp_low_valid;  // bits 255:0 written this cycle
  logic         rsp_q_valid;    // bits 511:256 written this cycle
  logic [3:0]   rsp_q_entry;
  logic [27:0]  rsp_q_mac;
  logic [255:0] rsp_q_low;
  logic [255:0] rsp_q_high;

  logic [3:0]       returned_valid;   // job result of each slice waiting for its entry
  // A result's entry is kept decoded, and every entry compares the returned MAC with its own, so
  // that no entry's MAC is selected by a result's number on the way to the entry table.
  logic [3:0][15:0] returned_hot;
  logic [3:0][27:0] returned_mac;
  logic [3:0]       returned_take;
  logic [15:0]      returned_at;      // the entry that takes this cycle's result, one-hot
  logic [27:0]      returned_value;
  logic [15:0]      applied_at;       // result of the cycle before, applied to its entry now
  logic [15:0]      applied_match;
  logic [27:0]      applied_value;

  // A response is registered beside the data SRAMs and goes to the scratch line of its entry, bits
  // 255:0 in the next cycle and bits 511:256 in the one after. Fills copy it to their cache line
  // before the check. Responses come at least two cycles apart, so the registers are free by then.
  assign rsp_arrive = rsp_valid && rsp_tag[7] && (rsp_tag[6:4] == 3'd0);

  mie_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_arrive),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    rsp_q_entry <= rsp_tag[3:0];
    rsp_q_mac <= rsp_mac;
    rsp_q_low <= rsp_line[255:0];
    rsp_q_high <= rsp_line[511:256];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_low_valid <= 1'b0;
      rsp_q_valid <= 1'b0;
    end else begin
      rsp_low_valid <= rsp_arrive;
      rsp_q_valid <= rsp_low_valid;
    end
  end

  // JOB RESULTS
  // One result is applied per cycle. A slice finishes at most one job in 14 cycles, so a result
  // waits at most three cycles and is never overwritten.
  always_comb begin
    returned_take = '0;
    for (int s = 3; s >= 0; s--) begin
      if (returned_valid[s])
        returned_take = 4'b0001 << s;
    end
    returned_at = '0;
    returned_value = '0;
    for (int s = 0; s < 4; s++) begin
      if (returned_take[s]) begin
        returned_at = returned_hot[s];
        returned_value = returned_mac[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n)
        returned_valid[s] <= 1'b0;
      else if (done_valid[s])
        returned_valid[s] <= 1'b1;
      else if (returned_take[s])
        returned_valid[s] <= 1'b0;
      if (done_valid[s]) begin
        returned_hot[s] <= 16'b1 << done_id[8*s +: 4];
        returned_mac[s] <= done_mac[28*s +: 28];
      end
    end
  end

  // ROOT COUNTERS
  logic [3:0]  root_select;
  logic [63:0] root;

  mie_node_roots u_roots (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load_low  (cfg_roots_lo),
    .load_high (cfg_roots_hi),
    .value     (cfg_roots),
    .select    (root_select),
    .root      (root)
  );

  // REQUEST QUEUES
  logic [3:0]        queue_push;
  logic [3:0]        queue_pop;
  logic [3:0]        queue_not_empty;
  logic [3:0][28:0]  queue_head;
  logic [3:0]        done_request;
  logic [3:0]        answered_inc;
  logic [3:0][4:0]   answered;       // answered GET and INC still waiting for DONE

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    assign queue_push[slice] = req_valid[slice] && req_ready[slice] && !req_op[2*slice+1];
    assign done_request[slice] = req_valid[slice] && req_ready[slice] && (req_op[2*slice +: 2] == 2'd2);

    mie_node_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (eng.init_done),
      .push         (queue_push[slice]),
      .push_request ({req_op[2*slice], req_index[20*slice +: 20], req_tag[8*slice +: 8]}),
      .pop          (queue_pop[slice]),
      .ready        (req_ready[slice]),
      .not_empty    (queue_not_empty[slice]),
      .head_request (queue_head[slice])
    );

    // A DONE that finds no count left is dropped, so a stray DONE cannot stall a later re-sign.
    always_ff @(posedge clk) begin
      if (!rst_n)
        answered[slice] <= '0;
      else if (answered_inc[slice] && !(done_request[slice] && answered[slice] != '0))
        answered[slice] <= answered[slice] + 1'b1;
      else if (!answered_inc[slice] && done_request[slice] && answered[slice] != '0)
        answered[slice] <= answered[slice] - 1'b1;
    end
  end

  // SRAMS
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_addr;
  logic [31:0]  tag_wdata;
  logic [31:0]  tag_rdata;
  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_addr;
  logic [127:0] data_wdata_a;
  logic [127:0] data_wdata_b;
  logic [127:0] data_rdata_a;
  logic [127:0] data_rdata_b;

  mie_sram_256x32 u_tag_sram (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  mie_sram_256x128 u_data_sram_a (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (data_wdata_a),
    .rdata  (data_rdata_a)
  );

  mie_sram_256x128 u_data_sram_b (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (data_wdata_b),
    .rdata  (data_rdata_b)
  );

  // LINE REGISTER AND ADDER
  logic         line_clear;
  logic         line_increment;
  logic         line_set_base;
  logic [63:0]  line_base_in;
  logic         line_clear_deltas;
  logic         line_search_start;
  logic         line_rotate;
  logic         line_subtract;
  logic         line_load_low;
  logic         line_load_high;
  logic [511:0] line;
  logic [63:0]  line_base;
  logic [6:0]   slot_delta;
  logic [6:0]   slot_increment;
  logic         slot_full;
  logic [6:0]   delta_min;
  logic [6:0]   delta_max;
  logic         adder_start;
  logic [63:0]  adder_x;
  logic [7:0]   adder_y;
  logic [63:0]  sum;
  logic         sum_ready;
  logic         sum_zero;

  mie_node_line u_line (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_low     (line_load_low),
    .load_high    (line_load_high),
    .row_data     ({data_rdata_b, data_rdata_a}),
    .clear        (line_clear),
    .increment    (line_increment),
    .slot         (eng.slot),
    .set_base     (line_set_base),
    .base_in      (line_base_in),
    .clear_deltas (line_clear_deltas),
    .search_start (line_search_start),
    .rotate       (line_rotate),
    .subtract     (line_subtract),
    .line         (line),
    .base         (line_base),
    .slot_delta   (slot_delta),
    .slot_increment (slot_increment),
    .slot_full    (slot_full),
    .delta_min    (delta_min),
    .delta_max    (delta_max)
  );

  mie_node_adder u_adder (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (adder_start),
    .x       (adder_x),
    .y       (adder_y),
    .sum     (sum),
    .ready   (sum_ready)
  );

  assign sum_zero = (sum == '0);

  // OUTPUT STAGE STROBES
  logic        ans_launch;
  logic        ans_launch_fail;
  logic        job_launch;
  logic [63:0] job_launch_counter;
  logic        job_hold;             // job_line and job fields in use
  logic [1:0]  job_pointer;
  logic        dnq_launch;
  logic        dnq_launch_write;
  logic [3:0]  dnq_entry;
  logic        ev_launch;
  logic [1:0]  ev_launch_kind;
  logic [29:0] ev_launch_addr;
  logic        ans_free;
  logic        ev_free;
  logic        line_free;

  // An answer or event starts only into an empty register, so the bus grant and the side band's
  // ready, which come from the strip, stay out of the engine.
  assign ans_free = !ans_valid;
  assign ev_free = !ev_valid;
  assign line_free = !job_hold && !(dnq_valid && dnq_write);

  // LINE PORT
  // A node response owns the data SRAMs in the two cycles after its arrival, so loads and stores of
  // the engine wait for a free cycle.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_STORE
  } port_t;

  port_t       port_state;
  logic        port_row;
  logic [6:0]  port_line;
  logic        port_zero;
  logic        port_grant;
  logic        port_idle;
  logic        port_idle_q;
  logic        line_ready;        // line and slot settled a cycle ago, slot registers valid
  logic        port_load_start;
  logic        port_store_start;
  logic [6:0]  port_start_line;
  logic        port_start_zero;
  logic        rsp_match;

  assign rsp_match = rsp_q_valid && ent[rsp_q_entry].busy && (ent[rsp_q_entry].phase == PHASE_WAIT_DATA);
  assign port_grant = !rsp_low_valid && !rsp_q_valid && (port_state == PORT_STORE || port_row || line_free);
  assign port_idle = (port_state == PORT_IDLE) && !line_load_low && !line_load_high;
  assign line_ready = port_idle && port_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      port_row <= 1'b0;
      line_load_low <= 1'b0;
      line_load_high <= 1'b0;
      port_idle_q <= 1'b0;
    end else begin
      port_idle_q <= port_idle;
      line_load_low <= (port_state == PORT_LOAD) && port_grant && !port_row;
      line_load_high <= (port_state == PORT_LOAD) && port_grant && port_row;
      case (port_state)
        PORT_IDLE: begin
          port_row <= 1'b0;
          if (port_load_start)
            port_state <= PORT_LOAD;
          else if (port_store_start)
            port_state <= PORT_STORE;
        end
        default: begin
          if (port_grant) begin
            port_row <= !port_row;
            if (port_row)
              port_state <= PORT_IDLE;
          end
        end
      endcase
    end
    if (port_state == PORT_IDLE) begin
      port_line <= port_start_line;
      port_zero <= port_start_zero;
    end
  end

  always_comb begin
    data_enable = 1'b0;
    data_write = 1'b0;
    data_addr = {port_line, port_row};
    data_wdata_a = port_row ? line[383:256] : line[127:0];
    data_wdata_b = port_row ? line[511:384] : line[255:128];
    if (port_zero) begin
      data_wdata_a = '0;
      data_wdata_b = '0;
    end
    if (rsp_low_valid) begin
      data_enable = 1'b1;
      data_write = 1'b1;
      data_addr = {3'b111, rsp_q_entry, 1'b0};
      data_wdata_a = rsp_q_low[127:0];
      data_wdata_b = rsp_q_low[255:128];
    end else if (rsp_q_valid) begin
      data_enable = 1'b1;
      data_write = 1'b1;
      data_addr = {3'b111, rsp_q_entry, 1'b1};
      data_wdata_a = rsp_q_high[127:0];
      data_wdata_b = rsp_q_high[255:128];
    end else if (port_state != PORT_IDLE && port_grant) begin
      data_enable = 1'b1;
      data_write = (port_state == PORT_STORE);
    end
  end

  // ENTRY TABLE VIEWS
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] child_busy;
  logic [ENTRIES-1:0] service;
  logic [ENTRIES-1:0] owner_match;
  logic [ENTRIES-1:0] pin_match;
  logic [ENTRIES-1:0] resign_pin_match;
  logic [ENTRIES-1:0] parent_final;      // line content settled, so children may read their counters
  logic [ENTRIES-1:0] returned_match;
  logic [4:0]         free_count;
  logic [3:0]         child_count;
  logic [3:0]         first_free;
  logic               owner_found;
  logic               owner_victim;
  logic [3:0]         owner_id;
  logic               look_pinned;
  logic [6:0]         look_line;
  logic               quiescent;
  logic               owner_found_q;
  logic               owner_victim_q;
  logic [3:0]         owner_id_q;
  logic               look_pinned_q;
  logic               look_tag_match_q;
  logic [4:0]         free_count_q;
  logic [3:0]         first_free_q;
  logic [ENTRIES-1:0] free_hot_q;        // first free entry, one-hot, zero when none

  always_comb begin
    look_line = line_of(eng.level, 2'(eng.step[3:1] - 3'd1), eng.slice, eng.index);
    for (int e = 0; e < ENTRIES; e++) begin
      entry_busy[e] = ent[e].busy;
      child_busy[e] = ent[e].busy && (ent[e].kind == KIND_CHILD);
      owner_match[e] = ent[e].busy && (ent[e].kind != KIND_CHILD) && (ent[e].line == look_line);
      pin_match[e] = ent[e].busy && ent[e].pin && (ent[e].parent_line == look_line);
      resign_pin_match[e] = ent[e].busy && ent[e].pin && (ent[e].parent_line == eng.resign_line);
    end
  end

  always_comb begin
    free_count = '0;
    child_count = '0;
    first_free = '0;
    owner_found = 1'b0;
    owner_victim = 1'b0;
    owner_id = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      free_count = free_count + {4'd0, !entry_busy[e]};
      child_count = child_count + {3'd0, child_busy[e]};
      if (!entry_busy[e])
        first_free = 4'(e);
      if (owner_match[e]) begin
        owner_found = 1'b1;
        owner_victim = (ent[e].kind == KIND_VICTIM);
        owner_id = 4'(e);
      end
    end
    look_pinned = |pin_match;
    quiescent = (entry_busy == '0) && (eng.resign == RESIGN_IDLE);
  end

  // ENTRY TABLE SUMMARY REGISTERS
  // A way is evaluated a cycle after its owner search, and an entry is created a cycle after the
  // free search. Neither table view can change in between, since only the engine creates and frees
  // entries, and it does neither in the cycle before a way is evaluated or an entry is created.
  always_ff @(posedge clk) begin
    owner_found_q <= owner_found;
    owner_victim_q <= owner_victim;
    owner_id_q <= owner_id;
    look_pinned_q <= look_pinned;
    look_tag_match_q <= (eng.tag_word == tag_of(eng.level, eng.slice, eng.index));
    free_count_q <= free_count;
    first_free_q <= first_free;
    free_hot_q <= (free_count != '0) ? (ENTRIES'(1) << first_free) : '0;
  end

  // Lower levels leave entries free for the levels above, so a walk always finds one for its parent.
  function automatic logic allocation_allowed(input logic [1:0] level, input logic [4:0] free);
    return free > 5'(4 - level);
  endfunction

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      returned_match[e] = (returned_value == ent[e].mac);
    end
  end

  // The chosen result and its comparison are registered before they reach the entry table. An
  // entry waiting for a check or a signature changes neither its MAC nor its phase meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      applied_at <= '0;
    else
      applied_at <= returned_at;
    applied_match <= returned_match;
    applied_value <= returned_value;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      parent_final[e] = (ent[e].phase == PHASE_WAIT_CHECK) || (ent[e].phase == PHASE_CHECKED);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic parent_ready;
      parent_ready = !ent[e].parent_pending || ent[e].parent_failed || parent_final[ent[e].parent_entry];
      case (ent[e].phase)
        PHASE_READ:    service[e] = !dnq_valid;
        PHASE_DATA:    service[e] = (ent[e].kind == KIND_CHILD) || parent_ready;
        PHASE_CHECKED: service[e] = !ent[e].parent_pending;
        PHASE_FAIL:    service[e] = !ent[e].in_ring;
        PHASE_PARENT:  service[e] = !ent[e].wait_any && !ent[e].wait_entry;
        PHASE_SIGN:    service[e] = 1'b1;
        PHASE_WRITE:   service[e] = !dnq_valid;
        PHASE_FINISH:  service[e] = !ent[e].in_ring;
        default:       service[e] = 1'b0;
      endcase
      service[e] = service[e] && ent[e].busy;
    end
  end

  // ROUND-ROBIN CHOICES
  logic       service_any;
  logic [3:0] service_pick;
  logic       head_any;
  logic [1:0] head_pick;
  logic [28:0] picked_request;

  assign picked_request = queue_head[head_pick];

  // DISPATCH REGISTERS
  // The engine's next task (a re-sign child, an entry or a slice head) is chosen a cycle ahead and
  // taken only if the engine stayed idle in that cycle. While it idles, nothing can withdraw a
  // choice: only the engine creates or frees entries, launches requests, moves a ready or failed
  // head or pops a queue. The table and head selects then end at these registers.
  logic        pick_valid_q;
  logic        spawn_q;
  logic        service_any_q;
  logic [3:0]  service_pick_q;
  logic        pick_any_q;
  logic [1:0]  pick_slice_q;
  logic        pick_failed_q;
  logic [28:0] pick_request_q;
  logic [3:0]  serve_slice;       // eng.slice, one-hot

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid_q <= 1'b0;
    else
      pick_valid_q <= (eng.state == S_IDLE) && (eng_next.state == S_IDLE);
    spawn_q <= (eng.resign == RESIGN_SPAWN) && !eng.resign_k[6] && (free_count != '0) && (child_count < 4'(CHILD_LIMIT));
    service_any_q <= service_any;
    service_pick_q <= service_pick;
    pick_any_q <= head_any;
    pick_slice_q <= head_pick;
    pick_failed_q <= (head_q[head_pick] == HEAD_FAILED);
    pick_request_q <= picked_request;
    serve_slice <= 4'b0001 << eng_next.slice;
  end

  always_comb begin
    service_any = 1'b0;
    service_pick = '0;
    for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
      logic [3:0] candidate;
      candidate = eng.entry_pointer + 4'(offset);
      if (service[candidate]) begin
        service_any = 1'b1;
        service_pick = candidate;
      end
    end
    head_any = 1'b0;
    head_pick = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] candidate;
      candidate = eng.head_pointer + 2'(offset);
      if (head_q[candidate] == HEAD_READY || head_q[candidate] == HEAD_FAILED) begin
        head_any = 1'b1;
        head_pick = candidate;
      end
    end
  end

  // SEND RING
  logic [ENTRIES-1:0][3:0] ring;
  logic [4:0]  ring_ack;
  logic [4:0]  ring_tail;
  logic [4:0]  replay_pointer;
  logic [4:0]  replay_end;
  logic        replay_active;
  logic        replay_advance;
  logic        ring_push;
  logic        ring_pop;
  logic [3:0]  ring_pop_id;
  logic [4:0]  ring_ack_popped;

  assign ring_push = dnq_valid && dnq_ready;
  assign ring_pop = dnq_accept && (ring_ack != ring_tail);
  assign ring_pop_id = ring[ring_ack[3:0]];
  assign ring_ack_popped = ring_pop ? ring_ack + 5'd1 : ring_ack;
  assign replay_active = (replay_pointer != replay_end);

  // After a channel reset the unacknowledged sends between the acknowledge pointer and the tail
  // become the replay list, and acknowledges count again from the tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ack <= '0;
      ring_tail <= '0;
      replay_pointer <= '0;
      replay_end <= '0;
    end else begin
      if (ring_push)
        ring_tail <= ring_tail + 5'd1;
      if (mc_restart) begin
        ring_ack <= ring_tail;
        replay_end <= ring_tail;
        if (!replay_active)
          replay_pointer <= ring_ack_popped;
        else if (replay_advance)
          replay_pointer <= replay_pointer + 5'd1;
      end else begin
        ring_ack <= ring_ack_popped;
        if (replay_advance)
          replay_pointer <= replay_pointer + 5'd1;
      end
    end
    if (ring_push)
      ring[ring_tail[3:0]] <= dnq_entry;
  end

  // ENGINE STROBES
  logic               create_valid;
  logic               create_state;
  entry_t             create_value;
  logic               phase_valid;
  logic [3:0]         phase_id;
  phase_t             phase_value;
  logic               pin_valid;
  logic [6:0]         pin_line;
  logic               wait_valid;
  logic               wait_set_any;
  logic               wait_set_entry;
  logic [3:0]         wait_set_id;
  logic               free_valid;
  logic [3:0]         free_id;
  logic               broadcast_valid;
  logic [3:0]         broadcast_id;
  logic               broadcast_failed;
  logic               broadcast_wake;
  logic [29:0]        dnq_launch_addr;
  logic [29:0]        job_launch_addr;
  logic [2:0]         job_launch_level;
  logic [3:0]         job_launch_id;
  logic [1:0]         ans_launch_slice;
  logic [7:0]         ans_launch_tag;

  entry_t     task_entry;
  logic       replay_busy;
  phase_t     replay_phase;
  logic       victim_take;
  logic       victim_take_q;
  logic [6:0] victim_stage_line;
  logic       victim_stage_dirty;
  logic [13:0] victim_stage_index;
  logic [8:0] victim_stage_age;
  entry_t     task_q;
  logic [63:0] root_q;
  logic       drained;
  logic [3:0] look_last_step;
  logic       look_hit;
  logic       look_candidate;
  logic [8:0] look_age;

  // WAY UNDER EVALUATION
  // Way w reads its tag word in step 2w and its state word in step 2w+1. Both are registered, and
  // the way is evaluated in step 2w+3, so no comparison starts at the SRAM read port.
  assign look_last_step = {way_count(eng.level), 1'b1};
  assign look_hit = eng.state_word[0] && look_tag_match_q;
  assign look_candidate = !owner_found_q && !look_pinned_q && !eng.state_word[3];
  assign look_age = eng.state_word[0] ? {1'b0, eng.lru_clock - eng.state_word[15:8]} : 9'h100;
  assign victim_take = (eng.state == S_LOOK) && eng.step[0] && (eng.step != 4'd1) && !look_hit && look_candidate
                       && (!victim_found_q[eng.level] || look_age > eng.best_age);

  // VICTIM STAGING
  // A better victim is written a cycle after its way is evaluated, so the victim registers' clock
  // gates take their enable from a register. The next way is evaluated two cycles later, and the
  // walk reads the victims only after the level's decision.
  always_ff @(posedge clk) begin
    if (!rst_n)
      victim_take_q <= 1'b0;
    else
      victim_take_q <= victim_take;
    victim_stage_line <= look_line;
    victim_stage_dirty <= eng.state_word[0] && eng.state_word[2];
    victim_stage_index <= eng.tag_word[13:0];
    victim_stage_age <= look_age;
  end

  // SERVICED ENTRY
  // The engine fetches the serviced entry into a register for a cycle before it acts on it, so the
  // entry select does not reach addresses, the roots, the adder or the engine's decisions. Nothing
  // but the engine moves an entry out of a serviced phase or sets its parent's failure, so the copy
  // is exact when the service starts. A replay reads the live phase, which responses, acknowledges
  // and channel resets move.
  always_ff @(posedge clk) begin
    task_q <= ent[eng.entry];
    root_q <= root;
  end

  assign task_entry = task_q;
  assign replay_busy = ent[eng.entry].busy;
  assign replay_phase = ent[eng.entry].phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      create_state <= 1'b0;
    else
      create_state <= (eng_next.state == S_DOWN) || (eng_next.state == S_FILL_TAG) || (eng_next.state == S_SPAWN);
  end

  // An L3 fill reads its root while its entry is fetched, a walk before it reaches L3.
  assign root_select = (eng.state == S_ENTRY_FETCH) ? {ent[eng.entry].slice, ent[eng.entry].index[19:18]}
                                                    : {eng.slice, eng.index[19:18]};
  assign drained = !(|resign_pin_match) && ((eng.resign_level != 2'd1) || (answered[eng.resign_slice] == '0));

  always_comb begin
    eng_next = eng;
    result_line_n = result_line_q;
    result_owner_n = result_owner_q;
    result_dirty_n = result_dirty_q;
    result_n = result_q;
    victim_found_n = victim_found_q;
    victim_dirty_n = victim_dirty_q;
    victim_line_n = victim_line_q;
    victim_index_n = victim_index_q;
    head_wait_n = head_wait_q;
    head_n = head_q;

    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_addr = '0;
    tag_wdata = '0;
    port_load_start = 1'b0;
    port_store_start = 1'b0;
    port_start_line = '0;
    port_start_zero = 1'b0;
    line_clear = 1'b0;
    line_increment = 1'b0;
    line_set_base = 1'b0;
    line_base_in = sum;
    line_clear_deltas = 1'b0;
    line_search_start = 1'b0;
    line_rotate = 1'b0;
    line_subtract = 1'b0;
    adder_start = 1'b0;
    adder_x = line_base;
    adder_y = {1'b0, slot_delta};
    create_valid = 1'b0;
    create_value = '0;
    phase_valid = 1'b0;
    phase_id = eng.entry;
    phase_value = PHASE_HOLD;
    pin_valid = 1'b0;
    pin_line = result_line_q[eng.target];
    wait_valid = 1'b0;
    wait_set_any = 1'b0;
    wait_set_entry = 1'b0;
    wait_set_id = '0;
    free_valid = 1'b0;
    free_id = eng.entry;
    broadcast_valid = 1'b0;
    broadcast_id = eng.entry;
    broadcast_failed = 1'b0;
    broadcast_wake = 1'b0;
    queue_pop = '0;
    answered_inc = '0;
    replay_advance = 1'b0;
    ans_launch = 1'b0;
    ans_launch_fail = 1'b0;
    ans_launch_slice = eng.slice;
    ans_launch_tag = eng.tag;
    job_launch = 1'b0;
    job_launch_counter = sum;
    job_launch_addr = tree_address(cfg_tree_base, task_entry.level, task_entry.slice, task_entry.index);
    job_launch_level = {1'b0, task_entry.level} + 3'd1;
    job_launch_id = eng.entry;
    dnq_launch = 1'b0;
    dnq_launch_write = 1'b0;
    dnq_launch_addr = tree_address(cfg_tree_base, task_entry.level, task_entry.slice, task_entry.index);
    ev_launch = 1'b0;
    ev_launch_kind = EVENT_TREE_FAIL;
    ev_launch_addr = tree_address(cfg_tree_base, task_entry.level, task_entry.slice, task_entry.index);

    if (cfg_invalidate)
      eng_next.invalidate_pending = 1'b1;

    if (victim_take_q) begin
      victim_found_n[eng.level] = 1'b1;
      victim_line_n[eng.level] = victim_stage_line;
      victim_dirty_n[eng.level] = victim_stage_dirty;
      victim_index_n[eng.level] = victim_stage_index;
      eng_next.best_age = victim_stage_age;
    end

    // RE-SIGN PROGRESS
    case (eng.resign)
      RESIGN_DRAIN: begin
        if (drained)
          eng_next.resign = RESIGN_SPAWN;
      end
      RESIGN_SPAWN: begin
        if (eng.resign_k[6])
          eng_next.resign = RESIGN_WAIT;
      end
      RESIGN_WAIT: begin
        if (child_busy == '0)
          eng_next.resign = RESIGN_FINISH;
      end
      default: begin
      end
    endcase

    // ENGINE
    case (eng.state)
      S_INIT, S_SWEEP: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_addr = {eng.sweep[6:0], 1'b1};
        tag_wdata = '0;
        eng_next.sweep = eng.sweep + 8'd1;
        if (eng.sweep[6:0] == 7'd127) begin
          eng_next.state = S_IDLE;
          eng_next.init_done = 1'b1;
          if (eng.state == S_SWEEP)
            eng_next.invalidate_pending = cfg_invalidate;
          broadcast_wake = 1'b1;
        end
      end

      S_IDLE: begin
        if (eng.invalidate_pending && quiescent) begin
          eng_next.state = S_SWEEP;
          eng_next.sweep = '0;
        end else if (replay_active && !dnq_valid) begin
          eng_next.entry = ring[replay_pointer[3:0]];
          replay_advance = 1'b1;
          eng_next.state = S_REPLAY_FETCH;
        end else if (eng.resign == RESIGN_FINISH) begin
          port_load_start = 1'b1;
          port_start_line = eng.resign_line;
          eng_next.state = S_FINISH_LOAD;
        end else if (pick_valid_q && spawn_q) begin
          eng_next.state = S_SPAWN;
        end else if (pick_valid_q && service_any_q) begin
          eng_next.entry = service_pick_q;
          eng_next.entry_pointer = service_pick_q + 4'd1;
          eng_next.state = S_ENTRY_FETCH;
        end else if (pick_valid_q && pick_any_q && !eng.invalidate_pending) begin
          eng_next.slice = pick_slice_q;
          eng_next.head_pointer = pick_slice_q + 2'd1;
          eng_next.from_entry = 1'b0;
          eng_next.inc = pick_request_q[28];
          eng_next.index = pick_request_q[27:8];
          eng_next.tag = pick_request_q[7:0];
          eng_next.target = 2'd1;
          if (pick_failed_q)
            eng_next.state = S_FAIL_ANSWER;
          else
            eng_next.state = S_WALK;
        end
      end

      // WALK UP
      S_WALK: begin
        eng_next.level = eng.target;
        eng_next.step = '0;
        eng_next.best_age = '0;
        result_n[eng.target] = RESULT_MISS;
        victim_found_n[eng.target] = 1'b0;
        eng_next.state = S_LOOK;
      end

      S_LOOK: begin
        if (eng.step < look_last_step - 4'd1) begin
          tag_enable = 1'b1;
          tag_addr = {line_of(eng.level, eng.step[2:1], eng.slice, eng.index), eng.step[0]};
        end
        if (eng.step[0])
          eng_next.tag_word = tag_rdata[17:0];
        if (eng.step != '0 && !eng.step[0])
          eng_next.state_word = tag_rdata[15:0];
        if (eng.step[0] && eng.step != 4'd1) begin
          if (look_hit) begin
            result_line_n[eng.level] = look_line;
            result_dirty_n[eng.level] = eng.state_word[2];
            result_owner_n[eng.level] = owner_id_q;
            if (owner_found_q)
              result_n[eng.level] = owner_victim_q ? RESULT_WAIT_ENTRY : RESULT_FILLING;
            else if (eng.state_word[3])
              result_n[eng.level] = RESULT_WAIT_ANY;
            else
              result_n[eng.level] = RESULT_USABLE;
          end
        end
        eng_next.step = eng.step + 4'd1;
        if (eng.step == look_last_step)
          eng_next.state = S_LOOK_DECIDE;
      end

      S_LOOK_DECIDE: begin
        case (result_q[eng.level])
          RESULT_USABLE: begin
            if (eng.level == eng.target) begin
              eng_next.state = S_USE_LOAD;
            end else begin
              eng_next.level = eng.level - 2'd1;
              eng_next.state = S_DOWN;
            end
          end
          RESULT_FILLING: begin
            if (eng.level == eng.target) begin
              wait_valid = 1'b1;
              wait_set_entry = 1'b1;
              wait_set_id = result_owner_q[eng.level];
              eng_next.state = S_IDLE;
            end else begin
              eng_next.level = eng.level - 2'd1;
              eng_next.state = S_DOWN;
            end
          end
          RESULT_WAIT_ENTRY: begin
            wait_valid = 1'b1;
            wait_set_entry = 1'b1;
            wait_set_id = result_owner_q[eng.level];
            eng_next.state = S_IDLE;
          end
          RESULT_WAIT_ANY: begin
            wait_valid = 1'b1;
            wait_set_any = 1'b1;
            eng_next.state = S_IDLE;
          end
          default: begin
            if (eng.level == 2'd3) begin
              eng_next.state = S_DOWN;
            end else begin
              eng_next.level = eng.level + 2'd1;
              eng_next.step = '0;
              eng_next.best_age = '0;
              result_n[eng.level + 2'd1] = RESULT_MISS;
              victim_found_n[eng.level + 2'd1] = 1'b0;
              eng_next.state = S_LOOK;
            end
          end
        endcase
      end

      // WALK DOWN
      S_DOWN: begin
        if (!victim_found_q[eng.level]) begin
          wait_valid = 1'b1;
          wait_set_any = 1'b1;
          eng_next.state = S_IDLE;
        end else if (victim_dirty_q[eng.level]) begin
          wait_valid = 1'b1;
          eng_next.state = S_IDLE;
          if (allocation_allowed(eng.level, free_count_q)) begin
            create_valid = 1'b1;
            create_value.busy = 1'b1;
            create_value.kind = KIND_VICTIM;
            create_value.phase = PHASE_PARENT;
            create_value.level = eng.level;
            create_value.slice = eng.slice;
            create_value.index = victim_position(eng.level, victim_index_q[eng.level]);
            create_value.line = victim_line_q[eng.level];
            wait_set_entry = 1'b1;
            wait_set_id = first_free_q;
          end else begin
            wait_set_any = 1'b1;
          end
        end else if (eng.level != 2'd3 && result_q[eng.level + 2'd1] == RESULT_FILLING) begin
          eng_next.state = S_FILL_TAG;
        end else if (eng.level == 2'd3) begin
          adder_start = 1'b1;
          adder_x = root_q;
          adder_y = '0;
          eng_next.state = S_PARENT_SUM;
        end else begin
          port_load_start = 1'b1;
          port_start_line = result_line_q[eng.level + 2'd1];
          eng_next.slot = slot_at(eng.level, eng.index);
          eng_next.state = S_PARENT_LOAD;
        end
      end

      S_PARENT_LOAD: begin
        if (line_ready) begin
          adder_start = 1'b1;
          eng_next.state = S_PARENT_SUM;
        end
      end

      S_PARENT_SUM: begin
        if (sum_ready && sum_zero)
          eng_next.state = S_ZERO_TAG;
        else if (sum_ready)
          eng_next.state = S_FILL_TAG;
      end

      S_ZERO_TAG: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_addr = {victim_line_q[eng.level], 1'b0};
        tag_wdata = {14'd0, tag_of(eng.level, eng.slice, eng.index)};
        eng_next.state = S_ZERO_STATE;
      end

      S_ZERO_STATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_addr = {victim_line_q[eng.level], 1'b1};
        tag_wdata = state_word(1'b1, 1'b1, 1'b0, 1'b0, eng.lru_clock);
        port_store_start = 1'b1;
        port_start_line = victim_line_q[eng.level];
        port_start_zero = 1'b1;
        eng_next.state = S_ZERO_DATA;
      end

      S_ZERO_DATA: begin
        if (port_idle) begin
          result_n[eng.level] = RESULT_USABLE;
          result_line_n[eng.level] = victim_line_q[eng.level];
          result_dirty_n[eng.level] = 1'b0;
          if (eng.level == eng.target) begin
            eng_next.state = S_USE_LOAD;
          end else begin
            eng_next.level = eng.level - 2'd1;
            eng_next.state = S_DOWN;
          end
        end
      end

      S_FILL_TAG: begin
        if (!allocation_allowed(eng.level, free_count_q)) begin
          wait_valid = 1'b1;
          wait_set_any = 1'b1;
          eng_next.state = S_IDLE;
        end else begin
          create_valid = 1'b1;
          create_value.busy = 1'b1;
          create_value.kind = KIND_FILL;
          create_value.phase = PHASE_READ;
          create_value.level = eng.level;
          create_value.slice = eng.slice;
          create_value.index = aligned(eng.level, eng.index);
          create_value.line = victim_line_q[eng.level];
          if (eng.level != 2'd3) begin
            create_value.pin = 1'b1;
            create_value.parent_line = result_line_q[eng.level + 2'd1];
            create_value.parent_pending = (result_q[eng.level + 2'd1] == RESULT_FILLING);
            create_value.parent_entry = result_owner_q[eng.level + 2'd1];
          end
          eng_next.fresh = first_free_q;
          tag_enable = 1'b1;
          tag_write = 1'b1;
          tag_addr = {victim_line_q[eng.level], 1'b0};
          tag_wdata = {14'd0, tag_of(eng.level, eng.slice, eng.index)};
          eng_next.state = S_FILL_STATE;
        end
      end

      S_FILL_STATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_addr = {victim_line_q[eng.level], 1'b1};
        tag_wdata = state_word(1'b1, 1'b0, 1'b0, 1'b0, eng.lru_clock);
        result_n[eng.level] = RESULT_FILLING;
        result_line_n[eng.level] = victim_line_q[eng.level];
        result_owner_n[eng.level] = eng.fresh;
        if (eng.level == eng.target) begin
          wait_valid = 1'b1;
          wait_set_entry = 1'b1;
          wait_set_id = eng.fresh;
          eng_next.state = S_IDLE;
        end else begin
          eng_next.level = eng.level - 2'd1;
          eng_next.state = S_DOWN;
        end
      end

      // USE OF THE TARGET LINE
      S_USE_LOAD: begin
        port_load_start = 1'b1;
        port_start_line = result_line_q[eng.target];
        eng_next.slot = slot_at(eng.target - 2'd1, eng.index);
        eng_next.state = S_USE_PICK;
      end

      S_USE_PICK: begin
        if (line_ready) begin
          if (!eng.inc) begin
            adder_start = 1'b1;
            eng_next.state = S_USE_SUM;
          end else if (!slot_full) begin
            line_increment = 1'b1;
            adder_start = 1'b1;
            adder_y = {1'b0, slot_increment};
            eng_next.state = S_USE_STORE;
          end else begin
            line_search_start = 1'b1;
            eng_next.step = '0;
            eng_next.state = S_SEARCH;
          end
        end
      end

      S_USE_STORE: begin
        port_store_start = 1'b1;
        port_start_line = result_line_q[eng.target];
        eng_next.state = S_USE_SUM;
      end

      S_USE_SUM: begin
        if (port_idle && sum_ready)
          eng_next.state = S_USE_STATE;
      end

      S_USE_STATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_addr = {result_line_q[eng.target], 1'b1};
        tag_wdata = state_word(1'b1, 1'b1, eng.inc || result_dirty_q[eng.target], 1'b0, eng.lru_clock);
        eng_next.lru_clock = eng.lru_clock + 8'd1;
        eng_next.state = S_ANSWER;
      end

      S_ANSWER: begin
        if (eng.from_entry) begin
          pin_valid = 1'b1;
          port_load_start = 1'b1;
          port_start_line = task_entry.line;
          eng_next.state = S_SIGN_LOAD;
        end else if (ans_free) begin
          ans_launch = 1'b1;
          queue_pop = serve_slice;
          answered_inc = serve_slice;
          eng_next.state = S_IDLE;
        end
      end

      S_SIGN_LOAD: begin
        if (port_idle) begin
          job_launch = 1'b1;
          phase_valid = 1'b1;
          phase_value = PHASE_WAIT_SIGN;
          eng_next.state = S_IDLE;
        end
      end

      // OVERFLOW OF A DELTA
      S_SEARCH: begin
        line_rotate = 1'b1;
        eng_next.step = eng.step + 4'd1;
        if (eng.step == 4'd15)
          eng_next.state = S_SEARCH_DECIDE;
      end

      S_SEARCH_DECIDE: begin
        eng_next.step = '0;
        if (delta_min != '0) begin
          adder_start = 1'b1;
          adder_y = {1'b0, delta_min};
          eng_next.state = S_REBASE;
        end else if (eng.resign != RESIGN_IDLE) begin
          wait_valid = 1'b1;
          wait_set_any = 1'b1;
          eng_next.state = S_IDLE;
        end else begin
          adder_start = 1'b1;
          adder_y = {1'b0, delta_max} + 8'd1;
          eng_next.state = S_RESIGN_BASE;
        end
      end

      S_REBASE: begin
        line_rotate = 1'b1;
        line_subtract = 1'b1;
        eng_next.step = eng.step + 4'd1;
        if (eng.step == 4'd15)
          eng_next.state = S_REBASE_BASE;
      end

      S_REBASE_BASE: begin
        if (sum_ready) begin
          line_set_base = 1'b1;
          eng_next.state = S_USE_PICK;
        end
      end

      S_RESIGN_BASE: begin
        if (sum_ready) begin
          eng_next.resign = RESIGN_DRAIN;
          eng_next.resign_line = result_line_q[eng.target];
          eng_next.resign_level = eng.target;
          eng_next.resign_slice = eng.slice;
          eng_next.resign_index = aligned(eng.target, eng.index);
          eng_next.resign_base = sum;
          eng_next.resign_k = '0;
          eng_next.state = S_RESIGN_EVENT;
        end
      end

      S_RESIGN_EVENT: begin
        if (ev_free) begin
          ev_launch = 1'b1;
          ev_launch_kind = EVENT_REBASE_FAIL;
          // The event names the child whose counter overflowed, as for a data line
          ev_launch_addr = tree_address(cfg_tree_base, eng.target - 2'd1, eng.slice, eng.index);
          eng_next.state = S_RESIGN_STATE;
        end
      end

      S_RESIGN_STATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_addr = {result_line_q[eng.target], 1'b1};
        tag_wdata = state_word(1'b1, 1'b1, result_dirty_q[eng.target], 1'b1, eng.lru_clock);
        wait_valid = 1'b1;
        wait_set_any = 1'b1;
        eng_next.state = S_IDLE;
      end

      S_FAIL_ANSWER: begin
        if (ans_free) begin
          ans_launch = 1'b1;
          ans_launch_fail = 1'b1;
          queue_pop = serve_slice;
          eng_next.state = S_IDLE;
        end
      end

      // ENTRY SERVICE
      S_ENTRY_FETCH: begin
        eng_next.state = S_ENTRY;
      end

      S_REPLAY_FETCH: begin
        eng_next.state = S_REPLAY;
      end

      S_ENTRY: begin
        eng_next.state = S_IDLE;
        case (task_entry.phase)
          PHASE_READ: begin
            dnq_launch = 1'b1;
            phase_valid = 1'b1;
            phase_value = PHASE_WAIT_DATA;
          end
          PHASE_DATA: begin
            eng_next.slot = slot_at(task_entry.level, task_entry.index);
            if (task_entry.kind == KIND_FILL && task_entry.parent_failed) begin
              phase_valid = 1'b1;
              phase_value = PHASE_FAIL;
            end else if (task_entry.kind == KIND_FILL && task_entry.level == 2'd3) begin
              adder_start = 1'b1;
              adder_x = root_q;
              adder_y = '0;
              eng_next.state = S_DATA_SUM;
            end else begin
              port_load_start = 1'b1;
              port_start_line = (task_entry.kind == KIND_CHILD) ? eng.resign_line : task_entry.parent_line;
              eng_next.state = S_DATA_LOAD;
            end
          end
          PHASE_CHECKED: begin
            if (task_entry.parent_failed) begin
              phase_valid = 1'b1;
              phase_value = PHASE_FAIL;
            end else begin
              tag_enable = 1'b1;
              tag_write = 1'b1;
              tag_addr = {task_entry.line, 1'b1};
              tag_wdata = state_word(1'b1, 1'b1, 1'b0, 1'b0, eng.lru_clock);
              broadcast_valid = 1'b1;
              free_valid = 1'b1;
            end
          end
          PHASE_FAIL: begin
            if (task_entry.own_fail && !ev_free) begin
              eng_next.state = S_ENTRY;
            end else begin
              ev_launch = task_entry.own_fail;
              if (task_entry.kind == KIND_FILL) begin
                tag_enable = 1'b1;
                tag_write = 1'b1;
                tag_addr = {task_entry.line, 1'b1};
                tag_wdata = '0;
                broadcast_failed = 1'b1;
              end
              broadcast_valid = 1'b1;
              free_valid = 1'b1;
            end
          end
          PHASE_PARENT: begin
            eng_next.from_entry = 1'b1;
            eng_next.inc = 1'b1;
            eng_next.slice = task_entry.slice;
            eng_next.index = task_entry.index;
            eng_next.target = task_entry.level + 2'd1;
            eng_next.state = S_WALK;
          end
          PHASE_SIGN: begin
            port_load_start = 1'b1;
            port_start_line = task_entry.line;
            eng_next.job_sign = 1'b1;
            eng_next.state = S_JOB_LOAD;
          end
          PHASE_WRITE: begin
            port_load_start = 1'b1;
            port_start_line = task_entry.line;
            eng_next.replay = 1'b0;
            eng_next.state = S_WRITE_LOAD;
          end
          PHASE_FINISH: begin
            if (task_entry.kind == KIND_VICTIM) begin
              tag_enable = 1'b1;
              tag_write = 1'b1;
              tag_addr = {task_entry.line, 1'b1};
              tag_wdata = '0;
            end
            broadcast_valid = 1'b1;
            free_valid = 1'b1;
          end
          default: begin
          end
        endcase
      end

      S_DATA_LOAD: begin
        if (line_ready) begin
          adder_start = 1'b1;
          eng_next.state = S_DATA_SUM;
        end
      end

      S_DATA_SUM: begin
        if (sum_ready) begin
          if (sum_zero && task_entry.kind == KIND_FILL) begin
            port_store_start = 1'b1;
            port_start_line = task_entry.line;
            port_start_zero = 1'b1;
            eng_next.state = S_DATA_ZERO;
          end else begin
            port_load_start = 1'b1;
            port_start_line = {3'b111, eng.entry};
            eng_next.job_sign = 1'b0;
            if (task_entry.kind == KIND_FILL)
              eng_next.state = S_DATA_COPY;
            else
              eng_next.state = S_JOB_LOAD;
          end
        end
      end

      S_DATA_COPY: begin
        if (port_idle) begin
          port_store_start = 1'b1;
          port_start_line = task_entry.line;
          eng_next.state = S_JOB_LOAD;
        end
      end

      S_DATA_ZERO: begin
        if (port_idle) begin
          phase_valid = 1'b1;
          phase_value = PHASE_CHECKED;
          eng_next.state = S_IDLE;
        end
      end

      S_JOB_LOAD: begin
        if (port_idle) begin
          job_launch = 1'b1;
          job_launch_counter = eng.job_sign ? eng.resign_base : sum;
          phase_valid = 1'b1;
          if (eng.job_sign)
            phase_value = PHASE_WAIT_SIGN;
          else
            phase_value = PHASE_WAIT_CHECK;
          eng_next.state = S_IDLE;
        end
      end

      S_WRITE_LOAD: begin
        if (port_idle && !dnq_valid) begin
          dnq_launch = 1'b1;
          dnq_launch_write = 1'b1;
          if (!eng.replay) begin
            phase_valid = 1'b1;
            phase_value = PHASE_WAIT_ACK;
          end
          eng_next.state = S_IDLE;
        end
      end

      S_REPLAY: begin
        eng_next.state = S_IDLE;
        if (replay_busy && replay_phase == PHASE_WAIT_DATA) begin
          dnq_launch = 1'b1;
        end else if (replay_busy && replay_phase == PHASE_WAIT_ACK) begin
          port_load_start = 1'b1;
          port_start_line = task_entry.line;
          eng_next.replay = 1'b1;
          eng_next.state = S_WRITE_LOAD;
        end
      end

      // RE-SIGN CHILDREN
      S_SPAWN: begin
        create_valid = 1'b1;
        create_value.busy = 1'b1;
        create_value.kind = KIND_CHILD;
        create_value.phase = PHASE_HOLD;
        create_value.level = eng.resign_level - 2'd1;
        create_value.slice = eng.resign_slice;
        create_value.index = child_position(eng.resign_level, eng.resign_index, eng.resign_k[5:0]);
        create_value.line = {3'b111, first_free_q};
        eng_next.fresh = first_free_q;
        eng_next.slot = eng.resign_k[5:0];
        port_load_start = 1'b1;
        port_start_line = eng.resign_line;
        eng_next.state = S_SPAWN_LOAD;
      end

      S_SPAWN_LOAD: begin
        if (line_ready) begin
          adder_start = 1'b1;
          eng_next.state = S_SPAWN_SUM;
        end
      end

      S_SPAWN_SUM: begin
        if (sum_ready) begin
          if (sum_zero) begin
            port_store_start = 1'b1;
            port_start_line = {3'b111, eng.fresh};
            port_start_zero = 1'b1;
            eng_next.state = S_SPAWN_ZERO;
          end else begin
            phase_valid = 1'b1;
            phase_id = eng.fresh;
            phase_value = PHASE_READ;
            eng_next.resign_k = eng.resign_k + 7'd1;
            eng_next.state = S_IDLE;
          end
        end
      end

      S_SPAWN_ZERO: begin
        if (port_idle) begin
          phase_valid = 1'b1;
          phase_id = eng.fresh;
          phase_value = PHASE_SIGN;
          eng_next.resign_k = eng.resign_k + 7'd1;
          eng_next.state = S_IDLE;
        end
      end

      S_FINISH_LOAD: begin
        if (port_idle) begin
          line_set_base = 1'b1;
          line_base_in = eng.resign_base;
          line_clear_deltas = 1'b1;
          eng_next.state = S_FINISH_STORE;
        end
      end

      S_FINISH_STORE: begin
        port_store_start = 1'b1;
        port_start_line = eng.resign_line;
        eng_next.state = S_FINISH_STATE;
      end

      S_FINISH_STATE: begin
        if (port_idle) begin
          tag_enable = 1'b1;
          tag_write = 1'b1;
          tag_addr = {eng.resign_line, 1'b1};
          tag_wdata = state_word(1'b1, 1'b1, 1'b1, 1'b0, eng.lru_clock);
          eng_next.resign = RESIGN_IDLE;
          broadcast_wake = 1'b1;
          eng_next.state = S_IDLE;
        end
      end

      default: begin
        eng_next.state = S_IDLE;
      end
    endcase

    // REQUESTER WAITS
    for (int s = 0; s < 4; s++) begin
      if (queue_pop[s])
        head_n[s] = HEAD_EMPTY;
      if (wait_valid && !eng.from_entry && serve_slice[s]) begin
        if (wait_set_entry) begin
          head_n[s] = HEAD_WAIT_ENTRY;
          head_wait_n[s] = wait_set_id;
        end else if (wait_set_any) begin
          head_n[s] = HEAD_WAIT_ANY;
        end else begin
          head_n[s] = HEAD_READY;
        end
      end
    end

    // SLICE HEADS
    for (int s = 0; s < 4; s++) begin
      if (head_q[s] == HEAD_EMPTY && queue_not_empty[s] && !queue_pop[s])
        head_n[s] = HEAD_READY;
      if (broadcast_valid && head_q[s] == HEAD_WAIT_ENTRY && head_wait_q[s] == broadcast_id)
        head_n[s] = broadcast_failed ? HEAD_FAILED : HEAD_READY;
      if ((broadcast_valid || broadcast_wake) && head_q[s] == HEAD_WAIT_ANY)
        head_n[s] = HEAD_READY;
    end
  end

  // Only the control fields are reset. The rest is written before it is read.
  always_ff @(posedge clk) begin
    eng <= eng_next;
    result_line_q <= result_line_n;
    result_owner_q <= result_owner_n;
    result_dirty_q <= result_dirty_n;
    result_q <= result_n;
    victim_found_q <= victim_found_n;
    victim_dirty_q <= victim_dirty_n;
    victim_line_q <= victim_line_n;
    victim_index_q <= victim_index_n;
    head_wait_q <= head_wait_n;
    head_q <= head_n;
    if (!rst_n) begin
      eng.state <= S_INIT;
      eng.sweep <= '0;
      eng.init_done <= 1'b0;
      eng.invalidate_pending <= 1'b0;
      head_q <= '0;
      eng.head_pointer <= '0;
      eng.entry_pointer <= '0;
      eng.resign <= RESIGN_IDLE;
      eng.lru_clock <= '0;
    end
  end

  // ENTRY TABLE
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_t next;
      logic   popped;
      next = ent[e];
      popped = ring_pop && (ring_pop_id == 4'(e));

      // Responses, MACs and acknowledges
      if (rsp_match && rsp_q_entry == 4'(e)) begin
        next.phase = PHASE_DATA;
        next.mac = rsp_q_mac;
      end
      if (applied_at[e] && ent[e].phase == PHASE_WAIT_CHECK) begin
        if (applied_match[e]) begin
          if (ent[e].kind == KIND_CHILD)
            next.phase = PHASE_SIGN;
          else
            next.phase = PHASE_CHECKED;
        end else begin
          next.phase = PHASE_FAIL;
          next.own_fail = 1'b1;
        end
      end
      if (applied_at[e] && ent[e].phase == PHASE_WAIT_SIGN) begin
        next.mac = applied_value;
        next.phase = PHASE_WRITE;
      end
      if (ring_push && dnq_entry == 4'(e))
        next.in_ring = 1'b1;
      if (popped) begin
        next.in_ring = 1'b0;
        if (ent[e].phase == PHASE_WAIT_ACK)
          next.phase = PHASE_FINISH;
      end

      // A read already acknowledged is lost with the channel, so it goes out again. One still in
      // the ring is replayed in order instead, and one still in the queue register is not lost.
      if (mc_restart && ent[e].phase == PHASE_WAIT_DATA && (!ent[e].in_ring || popped)
          && !(dnq_valid && dnq_entry == 4'(e)))
        next.phase = PHASE_READ;

      // Engine
      if (phase_valid && phase_id == 4'(e))
        next.phase = phase_value;
      if (pin_valid && eng.entry == 4'(e)) begin
        next.pin = 1'b1;
        next.parent_line = pin_line;
      end
      if (wait_valid && eng.from_entry && eng.entry == 4'(e)) begin
        next.wait_any = wait_set_any;
        next.wait_entry = wait_set_entry;
        next.wait_id = wait_set_id;
      end
      if (broadcast_valid && ent[e].parent_pending && ent[e].parent_entry == broadcast_id) begin
        next.parent_pending = 1'b0;
        next.parent_failed = broadcast_failed;
      end
      if (broadcast_valid && ent[e].wait_entry && ent[e].wait_id == broadcast_id) begin
        next.wait_entry = 1'b0;
        if (broadcast_failed)
          next.phase = PHASE_FINISH;
      end
      if (broadcast_valid || broadcast_wake)
        next.wait_any = 1'b0;
      if (free_valid && free_id == 4'(e))
        next.busy = 1'b0;
      // Every state that can create writes the first free entry, and only a creation marks it busy,
      // so the entry's clock gates take a state decode instead of the allocation decision.
      if (create_state && free_hot_q[e]) begin
        next = create_value;
        next.busy = create_valid;
      end

      if (!rst_n) begin
        next.busy = 1'b0;
        next.phase = PHASE_HOLD;
        next.in_ring = 1'b0;
      end
      ent[e] <= next;
    end
  end

  // ANSWER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_valid <= 1'b0;
    end else if (ans_launch) begin
      ans_valid <= 1'b1;
    end else if (ans_ready) begin
      ans_valid <= 1'b0;
    end
    if (ans_launch) begin
      ans_slice <= ans_launch_slice;
      ans_tag <= ans_launch_tag;
      ans_counter <= ans_launch_fail ? '0 : sum;
      ans_fail <= ans_launch_fail;
    end
  end

  // JOB REGISTER
  logic [3:0] job_candidates;
  logic [1:0] job_choice;

  always_comb begin
    job_candidates = {job_credit_free[job_pointer + 2'd3], job_credit_free[job_pointer + 2'd2],
                      job_credit_free[job_pointer + 2'd1], job_credit_free[job_pointer]};
    job_choice = job_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (job_candidates[offset])
        job_choice = job_pointer + 2'(offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_hold <= 1'b0;
      job_valid <= 1'b0;
      job_pointer <= '0;
    end else if (job_launch) begin
      job_hold <= 1'b1;
    end else if (job_valid && job_ready) begin
      job_valid <= 1'b0;
      job_hold <= 1'b0;
      job_pointer <= job_slice + 2'd1;
    end else if (job_hold && !job_valid && (job_candidates != '0)) begin
      job_valid <= 1'b1;
      job_slice <= job_choice;
    end
    if (job_launch) begin
      job_id <= {4'd0, job_launch_id};
      job_addr <= job_launch_addr;
      job_level <= job_launch_level;
      job_counter <= job_launch_counter;
    end
  end

  assign job_line = line;

  // DOWNSTREAM REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dnq_valid <= 1'b0;
    end else if (dnq_launch) begin
      dnq_valid <= 1'b1;
    end else if (dnq_ready) begin
      dnq_valid <= 1'b0;
    end
    if (dnq_launch) begin
      dnq_write <= dnq_launch_write;
      dnq_tag <= {4'b1000, eng.entry};
      dnq_addr <= dnq_launch_addr;
      dnq_mac <= dnq_launch_write ? task_entry.mac : '0;
      dnq_entry <= eng.entry;
    end
  end

  assign dnq_line = line;

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (ev_launch) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
    if (ev_launch) begin
      ev_kind <= ev_launch_kind;
      ev_addr <= ev_launch_addr;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= eng.init_done && (eng.state == S_IDLE) && quiescent && !eng.invalidate_pending
              && (queue_not_empty == '0) && !ans_valid && !job_hold && !dnq_valid && !ev_valid
              && !rsp_low_valid && !rsp_q_valid && port_idle && !replay_active;
  end

endmodule
