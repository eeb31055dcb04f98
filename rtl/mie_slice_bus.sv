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
  output logic [1:0]    head_slice,
  output logic          head_beat,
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

  assign job_credit_free = job_credit_q;
  assign ans_ready = grant_q == GRANT_NODE;
  assign job_ready = grant_q == GRANT_JOB_SECOND;
  assign head_slice = grant_slice_q;
  assign head_beat = grant_q == GRANT_REQUEST_SECOND;
  assign head_pop = popping;
  assign message_beat = grant_q == GRANT_CONFIG_SECOND;
  assign message_sent = grant_q == GRANT_CONFIG_SECOND;

  // BUS REGISTER
  logic [3:0]  slice_select;
  logic [13:0] mac_low_q;
  logic        load;
  logic        job_beat;

  assign job_beat = grant_q == GRANT_JOB_SECOND;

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

  assign load = response_valid || grant_q != GRANT_NONE;

  always_ff @(posedge clk) begin
    if (!reset_n)
      bus_valid <= '0;
    else
      bus_valid <= slice_select;
    if (response_valid && !response_index)
      mac_low_q <= response_mac;
    if (load) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_aux <= '0;
      bus_level <= '0;
      bus_last <= 1'b1;
      if (response_valid) begin
        bus_kind <= KIND_DATA;
        bus_tag <= response_tag;
        bus_aux <= response_index ? {36'b0, response_mac, mac_low_q} : {50'b0, response_mac};
        bus_data <= response_data;
        bus_last <= response_index;
      end else if (grant_q == GRANT_NODE) begin
        bus_kind <= KIND_NODE;
        bus_tag <= ans_tag;
        bus_aux <= ans_counter;
        bus_data <= {255'b0, ans_fail};
      end else if (grant_q == GRANT_JOB_FIRST || grant_q == GRANT_JOB_SECOND) begin
        bus_kind <= KIND_JOB;
        bus_tag <= job_id;
        bus_addr <= job_addr;
        bus_aux <= job_counter;
        bus_level <= job_level;
        bus_data <= job_beat ? job_line[511:256] : job_line[255:0];
        bus_last <= job_beat;
      end else if (grant_q == GRANT_REQUEST_FIRST || grant_q == GRANT_REQUEST_SECOND) begin
        bus_kind <= KIND_REQUEST;
        bus_write <= head_write[grant_slice_q];
        bus_tag <= head_tag[8*grant_slice_q +: 8];
        bus_addr <= {head_addr[28*grant_slice_q +: 28], grant_slice_q};
        bus_data <= head_data;
        bus_last <= grant_q == GRANT_REQUEST_SECOND || !head_write[grant_slice_q];
      end else begin
        bus_kind <= KIND_CONFIG;
        bus_addr <= {26'b0, message_register};
        bus_data <= message_data;
        bus_last <= grant_q == GRANT_CONFIG_SECOND;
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

  assign node_rsp_tag = bus_tag;
  assign node_rsp_line = {bus_data, node_low_q};
  assign node_rsp_mac = bus_aux[27:0];

  assign idle = grant_q == GRANT_NONE && !response_valid && !response_second && !response_start;

endmodule
