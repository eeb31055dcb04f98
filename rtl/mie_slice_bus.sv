// Slice input bus: one register broadcast to the four slices, and the arbiter that loads it.
module mie_slice_bus (
  input  logic          clk,
  input  logic          reset_n,

  output logic [3:0]    bus_valid,
  output logic [2:0]    bus_kind,
  output logic          bus_write,
  output logic [7:0]    bus_tag,
  output logic [29:0]   bus_addr,
  output logic [63:0]   bus_aux,
  output logic [2:0]    bus_level,
  output logic [255:0]  bus_data,
  output logic          bus_last,
  input  logic [3:0]    req_credit,
  input  logic [3:0]    job_credit,

  input  logic          response_available,
  input  logic          response_second,
  input  logic          merge_room,
  output logic          response_start,
  input  logic          response_valid,
  input  logic          response_index,
  input  logic [255:0]  response_data,
  input  logic [13:0]   response_mac,
  input  logic [7:0]    response_tag,

  input  logic          ans_valid,
  output logic          ans_ready,
  input  logic [1:0]    ans_slice,
  input  logic [7:0]    ans_tag,
  input  logic [63:0]   ans_counter,
  input  logic          ans_fail,
  output logic [3:0]    job_credit_free,
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [1:0]    job_slice,
  input  logic [7:0]    job_id,
  input  logic [29:0]   job_addr,
  input  logic [2:0]    job_level,
  input  logic [63:0]   job_counter,
  input  logic [511:0]  job_line,
  output logic          node_rsp_valid,
  output logic [7:0]    node_rsp_tag,
  output logic [511:0]  node_rsp_line,
  output logic [27:0]   node_rsp_mac,

  input  logic [3:0]    head_valid,
  input  logic [3:0]    head_write,
  input  logic [31:0]   head_tag,
  input  logic [111:0]  head_addr,
  output logic [7:0]    head_slice,         // a copy for each quarter of head_data
  output logic [3:0]    head_beat,          // second beat, read only under a request grant
  input  logic [255:0]  head_data,
  output logic [3:0]    head_pop,

  input  logic          message_valid,
  input  logic [3:0]    message_register,
  output logic          message_beat,
  input  logic [255:0]  message_data,
  output logic          message_sent,

  output logic          idle
);

  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_DATA = 3'd1;
  localparam logic [2:0] KIND_NODE = 3'd2;
  localparam logic [2:0] KIND_JOB = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  typedef enum logic [2:0] {
    GRANT_NONE,
    GRANT_NODE,
    GRANT_JOB_FIRST,
    GRANT_JOB_SECOND,
    GRANT_REQUEST_FIRST,
    GRANT_REQUEST_SECOND,
    GRANT_CONFIG_FIRST,
    GRANT_CONFIG_SECOND
  } grant_t;

  // The grant register names the source of the next load. Every ready toward a source is then a
  // register, and flops steer the load mux. A DATA line has no grant. Its beats arrive in the two
  // cycles after response_start, and no grant is given for those loads.
  grant_t     grant_q;
  grant_t     grant_next;
  logic [1:0] grant_slice_q;
  logic [1:0] grant_slice_next;
  logic       two_beat_start;

  assign two_beat_start = grant_q == GRANT_JOB_FIRST || grant_q == GRANT_CONFIG_FIRST
                          || (grant_q == GRANT_REQUEST_FIRST && head_write[grant_slice_q]);

  // RESPONSE LINES
  // A line starts only where its two beats cannot meet the second beat of another message.
  assign response_start = reset_n && response_available && merge_room && !response_second && !two_beat_start;

  // CREDITS
  logic [1:0] request_credit_q [4];
  logic [3:0] job_credit_q;
  logic [3:0] request_candidate;
  logic [3:0] popping;
  logic [1:0] last_request_q;
  logic [1:0] request_winner;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      popping[slice] = grant_slice_q == 2'(slice)
                       && (grant_q == GRANT_REQUEST_SECOND
                           || (grant_q == GRANT_REQUEST_FIRST && !head_write[slice]));
      request_candidate[slice] = head_valid[slice] && request_credit_q[slice] != 2'd0 && !popping[slice];
    end
  end

  always_comb begin
    request_winner = last_request_q;
    for (int step = 4; step >= 1; step--) begin
      if (request_candidate[2'(32'(last_request_q) + step)])
        request_winner = 2'(32'(last_request_q) + step);
    end
  end

  // ARBITER
  always_comb begin
    grant_next = GRANT_NONE;
    grant_slice_next = grant_slice_q;
    if (response_start || response_second)
      grant_next = GRANT_NONE;
    else if (grant_q == GRANT_JOB_FIRST)
      grant_next = GRANT_JOB_SECOND;
    else if (grant_q == GRANT_CONFIG_FIRST)
      grant_next = GRANT_CONFIG_SECOND;
    else if (two_beat_start)
      grant_next = GRANT_REQUEST_SECOND;
    else if (ans_valid && grant_q != GRANT_NODE)
      grant_next = GRANT_NODE;
    else if (job_valid && job_credit_q[job_slice] && grant_q != GRANT_JOB_SECOND)
      grant_next = GRANT_JOB_FIRST;
    else if (|request_candidate) begin
      grant_next = GRANT_REQUEST_FIRST;
      grant_slice_next = request_winner;
    end else if (message_valid && grant_q != GRANT_CONFIG_SECOND)
      grant_next = GRANT_CONFIG_FIRST;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= GRANT_NONE;
      grant_slice_q <= '0;
      last_request_q <= '0;
      job_credit_q <= '1;
      for (int slice = 0; slice < 4; slice++)
        request_credit_q[slice] <= 2'd2;
    end else begin
      grant_q <= grant_next;
      grant_slice_q <= grant_slice_next;
      if (grant_next == GRANT_REQUEST_FIRST)
        last_request_q <= grant_slice_next;
      for (int slice = 0; slice < 4; slice++) begin
        request_credit_q[slice] <= request_credit_q[slice] + 2'(req_credit[slice])
                                   - 2'(grant_next == GRANT_REQUEST_FIRST && grant_slice_next == 2'(slice));
        if (grant_next == GRANT_JOB_FIRST && job_slice == 2'(slice))
          job_credit_q[slice] <= 1'b0;
        else if (job_credit[slice])
          job_credit_q[slice] <= 1'b1;
      end
    end
  end

  // LOAD SELECTS
  // The bus register takes its load selects from copies of the grant: one for each 64-bit quarter of
  // the data, which also steers the distributor's head mux for that quarter, and one for the other
  // fields. No flip-flop then drives selects along the whole strip. The node cache has its own
  // copy of ans_ready. Each copy is kept, because synthesis merges equal registers.
  localparam int COPIES = 5;
  localparam int CONTROL = 4;

  logic [COPIES-1:0]      select_node_q;
  logic [COPIES-1:0]      select_job_q;
  logic [COPIES-1:0]      select_request_q;
  logic [COPIES-1:0]      select_config_q;
  logic [COPIES-1:0]      select_second_q;
  logic [COPIES-1:0][1:0] select_slice_q;
  logic                   answer_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        select_node_q[copy] <= 1'b0;
        select_job_q[copy] <= 1'b0;
        select_request_q[copy] <= 1'b0;
        select_config_q[copy] <= 1'b0;
        select_second_q[copy] <= 1'b0;
        select_slice_q[copy] <= '0;
      end else begin
        select_node_q[copy] <= grant_next == GRANT_NODE;
        select_job_q[copy] <= grant_next == GRANT_JOB_FIRST || grant_next == GRANT_JOB_SECOND;
        select_request_q[copy] <= grant_next == GRANT_REQUEST_FIRST || grant_next == GRANT_REQUEST_SECOND;
        select_config_q[copy] <= grant_next == GRANT_CONFIG_FIRST || grant_next == GRANT_CONFIG_SECOND;
        select_second_q[copy] <= grant_next == GRANT_JOB_SECOND || grant_next == GRANT_REQUEST_SECOND
                                 || grant_next == GRANT_CONFIG_SECOND;
        select_slice_q[copy] <= grant_slice_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n)
      answer_q <= 1'b0;
    else
      answer_q <= grant_next == GRANT_NODE;
  end

  assign job_credit_free = job_credit_q;
  assign ans_ready = answer_q;
  assign job_ready = grant_q == GRANT_JOB_SECOND;
  assign head_slice = {select_slice_q[3], select_slice_q[2], select_slice_q[1], select_slice_q[0]};
  assign head_beat = select_second_q[3:0];
  assign head_pop = popping;
  assign message_beat = grant_q == GRANT_CONFIG_SECOND;
  assign message_sent = grant_q == GRANT_CONFIG_SECOND;

  // BUS REGISTER
  logic [3:0]  slice_select;
  logic [13:0] mac_low_q;
  logic [4:0]  load;
  logic [1:0]  control_slice;

  always_comb begin
    slice_select = '0;
    if (response_valid)
      slice_select[response_tag[6:5]] = !response_tag[7];
    else if (grant_q == GRANT_NODE)
      slice_select[ans_slice] = ans_valid;
    else if (grant_q == GRANT_JOB_FIRST || grant_q == GRANT_JOB_SECOND)
      slice_select[job_slice] = job_valid;
    else if (grant_q == GRANT_REQUEST_FIRST || grant_q == GRANT_REQUEST_SECOND)
      slice_select[grant_slice_q] = 1'b1;
    else if (grant_q == GRANT_CONFIG_FIRST || grant_q == GRANT_CONFIG_SECOND)
      slice_select = 4'b1111;
  end

  assign load = {COPIES{response_valid}} | select_node_q | select_job_q | select_request_q | select_config_q;
  assign control_slice = select_slice_q[CONTROL];

  always_ff @(posedge clk) begin
    if (!reset_n)
      bus_valid <= '0;
    else
      bus_valid <= slice_select;
    if (response_valid && !response_index)
      mac_low_q <= response_mac;
    if (load[CONTROL]) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_aux <= '0;
      bus_level <= '0;
      bus_last <= 1'b1;
      if (response_valid) begin
        bus_kind <= KIND_DATA;
        bus_tag <= response_tag;
        bus_aux <= response_index ? {36'b0, response_mac, mac_low_q} : {50'b0, response_mac};
        bus_last <= response_index;
      end else if (select_node_q[CONTROL]) begin
        bus_kind <= KIND_NODE;
        bus_tag <= ans_tag;
        bus_aux <= ans_counter;
      end else if (select_job_q[CONTROL]) begin
        bus_kind <= KIND_JOB;
        bus_tag <= job_id;
        bus_addr <= job_addr;
        bus_aux <= job_counter;
        bus_level <= job_level;
        bus_last <= select_second_q[CONTROL];
      end else if (select_request_q[CONTROL]) begin
        bus_kind <= KIND_REQUEST;
        bus_write <= head_write[control_slice];
        bus_tag <= head_tag[8*control_slice +: 8];
        bus_addr <= {head_addr[28*control_slice +: 28], control_slice};
        bus_last <= select_second_q[CONTROL] || !head_write[control_slice];
      end else begin
        bus_kind <= KIND_CONFIG;
        bus_addr <= {26'b0, message_register};
        bus_last <= select_second_q[CONTROL];
      end
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (load[quarter]) begin
        if (response_valid)
          bus_data[64*quarter +: 64] <= response_data[64*quarter +: 64];
        else if (select_node_q[quarter])
          bus_data[64*quarter +: 64] <= quarter == 0 ? {63'b0, ans_fail} : 64'b0;
        else if (select_job_q[quarter])
          bus_data[64*quarter +: 64] <= select_second_q[quarter] ? job_line[256 + 64*quarter +: 64]
                                                                 : job_line[64*quarter +: 64];
        else if (select_request_q[quarter])
          bus_data[64*quarter +: 64] <= head_data[64*quarter +: 64];
        else
          bus_data[64*quarter +: 64] <= message_data[64*quarter +: 64];
      end
    end
  end

  // NODE CACHE LINES
  // A fetched tree line passes the bus register with no slice selected. Its first beat is kept
  // here, and the whole line is handed over while the bus register holds the second.
  logic [255:0] node_low_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      node_rsp_valid <= 1'b0;
    else
      node_rsp_valid <= response_valid && response_index && response_tag[7];
    if (response_valid && !response_index && response_tag[7])
      node_low_q <= response_data;
  end

  // The node cache reads the tag from a copy of its own, because bus_tag runs to the slices' pins
  // along the strip. The copy equals bus_tag whenever node_rsp_valid is high, and is kept, since
  // synthesis would merge it with other registers of response_tag.
  logic [7:0] node_tag_q;

  (* keep *)
  always_ff @(posedge clk)
    node_tag_q <= response_tag;

  assign node_rsp_tag = node_tag_q;
  assign node_rsp_line = {bus_data, node_low_q};
  assign node_rsp_mac = bus_aux[27:0];

  assign idle = grant_q == GRANT_NONE && !response_valid && !response_second && !response_start;

endmodule
