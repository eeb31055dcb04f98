// Jaluit-MIE top level: four slices, the node cache, and the shared units between them and the ports.
module mie_top #(
  parameter int CB_DEPTH = 11
) (
  input  logic         clk_core,
  input  logic         clk_mc,
  input  logic         rst_core_n,
  input  logic         rst_mc_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         up_req_valid,
  output logic         up_req_ready,
  input  logic [1:0]   up_req_opcode,
  input  logic [7:0]   up_req_tag,
  input  logic [29:0]  up_req_addr,
  input  logic [255:0] up_req_data,
  input  logic         up_req_last,

  output logic         up_rsp_valid,
  input  logic         up_rsp_ready,
  output logic [1:0]   up_rsp_kind,
  output logic [7:0]   up_rsp_tag,
  output logic [1:0]   up_rsp_status,
  output logic [255:0] up_rsp_data,
  output logic         up_rsp_last,

  output logic         dn_req_valid,
  input  logic         dn_req_ready,
  output logic         dn_req_write,
  output logic [7:0]   dn_req_tag,
  output logic [29:0]  dn_req_addr,
  output logic [255:0] dn_req_data,
  output logic [13:0]  dn_req_mac,
  output logic         dn_req_last,

  input  logic         dn_rsp_valid,
  output logic         dn_rsp_ready,
  input  logic [7:0]   dn_rsp_tag,
  input  logic [255:0] dn_rsp_data,
  input  logic [13:0]  dn_rsp_mac,
  input  logic         dn_rsp_last,

  output logic         sb_valid,
  output logic [1:0]   sb_event,
  output logic [29:0]  sb_addr,
  output logic         sb_lost
);

  // RESETS
  logic       core_reset_n;
  logic       mc_reset_n;
  logic [3:0] slice_reset_n;
  logic       node_reset_n;

  mie_top_reset u_reset (
    .clk_core      (clk_core),
    .clk_mc        (clk_mc),
    .rst_core_n    (rst_core_n),
    .rst_mc_n      (rst_mc_n),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .mc_reset_n    (mc_reset_n),
    .slice_reset_n (slice_reset_n),
    .node_reset_n  (node_reset_n)
  );

  // SLICE SIGNALS
  logic [3:0]   bus_valid;
  logic [2:0]   bus_kind;
  logic         bus_write;
  logic [7:0]   bus_tag;
  logic [29:0]  bus_addr;
  logic [63:0]  bus_aux;
  logic [2:0]   bus_level;
  logic [255:0] bus_data;
  logic         bus_last;
  logic [3:0]   req_credit;
  logic [3:0]   job_credit;
  logic [3:0]   dn_valid;
  logic [3:0]   dn_ready;
  logic [3:0]   dn_write;
  logic [31:0]  dn_tag;
  logic [119:0] dn_addr;
  logic [111:0] dn_mac;
  logic [511:0] dn_data;
  logic [3:0]   dn_last;
  logic [3:0]   dn_forward;
  logic [31:0]  dn_up_tag;
  logic [3:0]   dn_accept;
  logic         mc_restart;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [7:0]   rsp_kind;
  logic [31:0]  rsp_tag;
  logic [7:0]   rsp_status;
  logic [3:0]   node_valid;
  logic [3:0]   node_ready;
  logic [7:0]   node_op;
  logic [79:0]  node_index;
  logic [31:0]  node_tag;
  logic [31:0]  node_request_tag;

  // A slice numbers its node requests by commit-buffer entry, below 16, so the upper tag bits are zero
  // and the node cache keeps no flops for them.
  assign node_request_tag = {4'd0, node_tag[27:24], 4'd0, node_tag[19:16], 4'd0, node_tag[11:8], 4'd0, node_tag[3:0]};
  logic [3:0]   job_done;
  logic [31:0]  job_id;
  logic [111:0] job_mac;
  logic [3:0]   event_valid;
  logic [3:0]   event_ready;
  logic [7:0]   event_kind;
  logic [119:0] event_addr;
  logic [3:0]   slice_idle;

  // SCAN GATES
  // The slices' chains reach the ports only while scan_en is high. The functional mode holds scan_en
  // low, so the wires that cross the strip to the west edge carry a constant there and are not timed
  // against the functional port budgets.
  logic [7:0] slice_scan_in;
  logic [7:0] slice_scan_out;

  assign slice_scan_in = scan_in[7:0] & {8{scan_en}};
  assign scan_out[7:0] = slice_scan_out & {8{scan_en}};

  // SLICES
  mie_slice u_slice0 (
    .clk         (clk_core),
    .rst_n       (slice_reset_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[1:0]),
    .scan_out    (slice_scan_out[1:0]),
    .slice_id    (2'd0),
    .in_valid    (bus_valid[0]),
    .in_kind     (bus_kind),
    .in_write    (bus_write),
    .in_tag      (bus_tag),
    .in_addr     (bus_addr),
    .in_aux      (bus_aux),
    .in_level    (bus_level),
    .in_data     (bus_data),
    .in_last     (bus_last),
    .req_credit  (req_credit[0]),
    .job_credit  (job_credit[0]),
    .dn_valid    (dn_valid[0]),
    .dn_ready    (dn_ready[0]),
    .dn_write    (dn_write[0]),
    .dn_tag      (dn_tag[7:0]),
    .dn_addr     (dn_addr[29:0]),
    .dn_mac      (dn_mac[27:0]),
    .dn_data     (dn_data[127:0]),
    .dn_last     (dn_last[0]),
    .dn_forward  (dn_forward[0]),
    .dn_up_tag   (dn_up_tag[7:0]),
    .dn_accept   (dn_accept[0]),
    .mc_restart  (mc_restart),
    .rsp_valid   (rsp_valid[0]),
    .rsp_ready   (rsp_ready[0]),
    .rsp_kind    (rsp_kind[1:0]),
    .rsp_tag     (rsp_tag[7:0]),
    .rsp_status  (rsp_status[1:0]),
    .node_valid  (node_valid[0]),
    .node_ready  (node_ready[0]),
    .node_op     (node_op[1:0]),
    .node_index  (node_index[19:0]),
    .node_tag    (node_tag[7:0]),
    .job_done    (job_done[0]),
    .job_id      (job_id[7:0]),
    .job_mac     (job_mac[27:0]),
    .event_valid (event_valid[0]),
    .event_ready (event_ready[0]),
    .event_kind  (event_kind[1:0]),
    .event_addr  (event_addr[29:0]),
    .idle        (slice_idle[0])
  );

  mie_slice u_slice1 (
    .clk         (clk_core),
    .rst_n       (slice_reset_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[3:2]),
    .scan_out    (slice_scan_out[3:2]),
    .slice_id    (2'd1),
    .in_valid    (bus_valid[1]),
    .in_kind     (bus_kind),
    .in_write    (bus_write),
    .in_tag      (bus_tag),
    .in_addr     (bus_addr),
    .in_aux      (bus_aux),
    .in_level    (bus_level),
    .in_data     (bus_data),
    .in_last     (bus_last),
    .req_credit  (req_credit[1]),
    .job_credit  (job_credit[1]),
    .dn_valid    (dn_valid[1]),
    .dn_ready    (dn_ready[1]),
    .dn_write    (dn_write[1]),
    .dn_tag      (dn_tag[15:8]),
    .dn_addr     (dn_addr[59:30]),
    .dn_mac      (dn_mac[55:28]),
    .dn_data     (dn_data[255:128]),
    .dn_last     (dn_last[1]),
    .dn_forward  (dn_forward[1]),
    .dn_up_tag   (dn_up_tag[15:8]),
    .dn_accept   (dn_accept[1]),
    .mc_restart  (mc_restart),
    .rsp_valid   (rsp_valid[1]),
    .rsp_ready   (rsp_ready[1]),
    .rsp_kind    (rsp_kind[3:2]),
    .rsp_tag     (rsp_tag[15:8]),
    .rsp_status  (rsp_status[3:2]),
    .node_valid  (node_valid[1]),
    .node_ready  (node_ready[1]),
    .node_op     (node_op[3:2]),
    .node_index  (node_index[39:20]),
    .node_tag    (node_tag[15:8]),
    .job_done    (job_done[1]),
    .job_id      (job_id[15:8]),
    .job_mac     (job_mac[55:28]),
    .event_valid (event_valid[1]),
    .event_ready (event_ready[1]),
    .event_kind  (event_kind[3:2]),
    .event_addr  (event_addr[59:30]),
    .idle        (slice_idle[1])
  );

  mie_slice u_slice2 (
    .clk         (clk_core),
    .rst_n       (slice_reset_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[5:4]),
    .scan_out    (slice_scan_out[5:4]),
    .slice_id    (2'd2),
    .in_valid    (bus_valid[2]),
    .in_kind     (bus_kind),
    .in_write    (bus_write),
    .in_tag      (bus_tag),
    .in_addr     (bus_addr),
    .in_aux      (bus_aux),
    .in_level    (bus_level),
    .in_data     (bus_data),
    .in_last     (bus_last),
    .req_credit  (req_credit[2]),
    .job_credit  (job_credit[2]),
    .dn_valid    (dn_valid[2]),
    .dn_ready    (dn_ready[2]),
    .dn_write    (dn_write[2]),
    .dn_tag      (dn_tag[23:16]),
    .dn_addr     (dn_addr[89:60]),
    .dn_mac      (dn_mac[83:56]),
    .dn_data     (dn_data[383:256]),
    .dn_last     (dn_last[2]),
    .dn_forward  (dn_forward[2]),
    .dn_up_tag   (dn_up_tag[23:16]),
    .dn_accept   (dn_accept[2]),
    .mc_restart  (mc_restart),
    .rsp_valid   (rsp_valid[2]),
    .rsp_ready   (rsp_ready[2]),
    .rsp_kind    (rsp_kind[5:4]),
    .rsp_tag     (rsp_tag[23:16]),
    .rsp_status  (rsp_status[5:4]),
    .node_valid  (node_valid[2]),
    .node_ready  (node_ready[2]),
    .node_op     (node_op[5:4]),
    .node_index  (node_index[59:40]),
    .node_tag    (node_tag[23:16]),
    .job_done    (job_done[2]),
    .job_id      (job_id[23:16]),
    .job_mac     (job_mac[83:56]),
    .event_valid (event_valid[2]),
    .event_ready (event_ready[2]),
    .event_kind  (event_kind[5:4]),
    .event_addr  (event_addr[89:60]),
    .idle        (slice_idle[2])
  );

  mie_slice u_slice3 (
    .clk         (clk_core),
    .rst_n       (slice_reset_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan_in[7:6]),
    .scan_out    (slice_scan_out[7:6]),
    .slice_id    (2'd3),
    .in_valid    (bus_valid[3]),
    .in_kind     (bus_kind),
    .in_write    (bus_write),
    .in_tag      (bus_tag),
    .in_addr     (bus_addr),
    .in_aux      (bus_aux),
    .in_level    (bus_level),
    .in_data     (bus_data),
    .in_last     (bus_last),
    .req_credit  (req_credit[3]),
    .job_credit  (job_credit[3]),
    .dn_valid    (dn_valid[3]),
    .dn_ready    (dn_ready[3]),
    .dn_write    (dn_write[3]),
    .dn_tag      (dn_tag[31:24]),
    .dn_addr     (dn_addr[119:90]),
    .dn_mac      (dn_mac[111:84]),
    .dn_data     (dn_data[511:384]),
    .dn_last     (dn_last[3]),
    .dn_forward  (dn_forward[3]),
    .dn_up_tag   (dn_up_tag[31:24]),
    .dn_accept   (dn_accept[3]),
    .mc_restart  (mc_restart),
    .rsp_valid   (rsp_valid[3]),
    .rsp_ready   (rsp_ready[3]),
    .rsp_kind    (rsp_kind[7:6]),
    .rsp_tag     (rsp_tag[31:24]),
    .rsp_status  (rsp_status[7:6]),
    .node_valid  (node_valid[3]),
    .node_ready  (node_ready[3]),
    .node_op     (node_op[7:6]),
    .node_index  (node_index[79:60]),
    .node_tag    (node_tag[31:24]),
    .job_done    (job_done[3]),
    .job_id      (job_id[31:24]),
    .job_mac     (job_mac[111:84]),
    .event_valid (event_valid[3]),
    .event_ready (event_ready[3]),
    .event_kind  (event_kind[7:6]),
    .event_addr  (event_addr[119:90]),
    .idle        (slice_idle[3])
  );
  assign scan_out[9:8] = 2'b00;

  // NODE CACHE
  logic [6:0]   cfg_tree_base;
  logic         cfg_invalidate;
  logic         cfg_roots_lo;
  logic         cfg_roots_hi;
  logic [511:0] cfg_roots;
  logic         ans_valid;
  logic         ans_ready;
  logic [1:0]   ans_slice;
  logic [7:0]   ans_tag;
  logic [63:0]  ans_counter;
  logic         ans_fail;
  logic [3:0]   job_credit_free;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_slice;
  logic [7:0]   job_number;
  logic [29:0]  job_addr;
  logic [2:0]   job_level;
  logic [63:0]  job_counter;
  logic [511:0] job_line;
  logic         dnq_valid;
  logic         dnq_ready;
  logic         dnq_write;
  logic [7:0]   dnq_tag;
  logic [29:0]  dnq_addr;
  logic [27:0]  dnq_mac;
  logic [511:0] dnq_line;
  logic         dnq_accept;
  logic         node_rsp_valid;
  logic [7:0]   node_rsp_tag;
  logic [511:0] node_rsp_line;
  logic [27:0]  node_rsp_mac;
  logic         ev_valid;
  logic         ev_ready;
  logic [1:0]   ev_kind;
  logic [29:0]  ev_addr;
  logic         node_idle;

  mie_node_cache u_node_cache (
    .clk             (clk_core),
    .rst_n           (node_reset_n),
    .scan_en         (scan_en),
    .cfg_tree_base   (cfg_tree_base),
    .cfg_invalidate  (cfg_invalidate),
    .cfg_roots_lo    (cfg_roots_lo),
    .cfg_roots_hi    (cfg_roots_hi),
    .cfg_roots       (cfg_roots),
    .req_valid       (node_valid),
    .req_ready       (node_ready),
    .req_op          (node_op),
    .req_index       (node_index),
    .req_tag         (node_request_tag),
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
    .job_id          (job_number),
    .job_addr        (job_addr),
    .job_level       (job_level),
    .job_counter     (job_counter),
    .job_line        (job_line),
    .done_valid      (job_done),
    .done_id         (job_id),
    .done_mac        (job_mac),
    .dnq_valid       (dnq_valid),
    .dnq_ready       (dnq_ready),
    .dnq_write       (dnq_write),
    .dnq_tag         (dnq_tag),
    .dnq_addr        (dnq_addr),
    .dnq_mac         (dnq_mac),
    .dnq_line        (dnq_line),
    .dnq_accept      (dnq_accept),
    .mc_restart      (mc_restart),
    .rsp_valid       (node_rsp_valid),
    .rsp_tag         (node_rsp_tag),
    .rsp_line        (node_rsp_line),
    .rsp_mac         (node_rsp_mac),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_kind         (ev_kind),
    .ev_addr         (ev_addr),
    .idle            (node_idle)
  );

  // CONFIG AND INITIALIZATION
  logic         accepting;
  logic         distributor_empty;
  logic         bus_idle;
  logic         merge_empty;
  logic         queue_idle;
  logic         response_idle;
  logic         config_valid;
  logic         config_first;
  logic [1:0]   config_opcode;
  logic [7:0]   config_tag;
  logic [3:0]   config_register;
  logic [255:0] config_data;
  logic         config_last;
  logic         config_busy;
  logic         message_valid;
  logic [3:0]   message_register;
  logic         message_beat;
  logic [255:0] message_data;
  logic         message_sent;
  logic         done_valid;
  logic         done_ready;
  logic [7:0]   done_tag;
  logic [1:0]   done_status;

  mie_config u_config (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .slice_idle        (slice_idle),
    .node_idle         (node_idle),
    .distributor_empty (distributor_empty),
    .bus_idle          (bus_idle),
    .merge_empty       (merge_empty),
    .response_idle     (response_idle),
    .queue_idle        (queue_idle),
    .accepting         (accepting),
    .beat_valid        (config_valid),
    .beat_first        (config_first),
    .beat_opcode       (config_opcode),
    .beat_tag          (config_tag),
    .beat_register     (config_register),
    .beat_data         (config_data),
    .beat_last         (config_last),
    .busy              (config_busy),
    .message_valid     (message_valid),
    .message_register  (message_register),
    .message_beat      (message_beat),
    .message_data      (message_data),
    .message_sent      (message_sent),
    .tree_base         (cfg_tree_base),
    .invalidate        (cfg_invalidate),
    .roots_lo          (cfg_roots_lo),
    .roots_hi          (cfg_roots_hi),
    .roots             (cfg_roots),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_tag          (done_tag),
    .done_status       (done_status)
  );

  // DISTRIBUTOR
  logic [3:0]   head_valid;
  logic [3:0]   head_write;
  logic [31:0]  head_tag;
  logic [111:0] head_addr;
  logic [7:0]   head_slice;
  logic [3:0]   head_beat;
  logic [255:0] head_data;
  logic [3:0]   head_pop;

  mie_distributor u_distributor (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .accepting       (accepting),
    .up_req_valid    (up_req_valid),
    .up_req_ready    (up_req_ready),
    .up_req_opcode   (up_req_opcode),
    .up_req_tag      (up_req_tag),
    .up_req_addr     (up_req_addr),
    .up_req_data     (up_req_data),
    .up_req_last     (up_req_last),
    .config_busy     (config_busy),
    .config_valid    (config_valid),
    .config_first    (config_first),
    .config_opcode   (config_opcode),
    .config_tag      (config_tag),
    .config_register (config_register),
    .config_data     (config_data),
    .config_last     (config_last),
    .head_valid      (head_valid),
    .head_write      (head_write),
    .head_tag        (head_tag),
    .head_addr       (head_addr),
    .head_slice      (head_slice),
    .head_beat       (head_beat),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .empty           (distributor_empty)
  );

  // CROSSING
  logic         request_write;
  logic         request_beat;
  logic [309:0] request_data;
  logic         request_advance;
  logic [5:0]   request_far_pointer;
  logic         request_usable;
  logic         response_start;
  logic         response_available;
  logic         response_second;
  logic         response_usable;
  logic         response_valid;
  logic         response_index;
  logic [255:0] response_data;
  logic [13:0]  response_mac;
  logic [7:0]   response_tag;
  logic [5:0]   accepted_count;
  logic         mc_reset_seen;

  mie_crossing u_crossing (
    .clk_core            (clk_core),
    .clk_mc              (clk_mc),
    .rst_core_n          (rst_core_n),
    .rst_mc_n            (rst_mc_n),
    .test_mode           (test_mode),
    .core_reset_n        (core_reset_n),
    .mc_reset_n          (mc_reset_n),
    .dn_req_valid        (dn_req_valid),
    .dn_req_ready        (dn_req_ready),
    .dn_req_write        (dn_req_write),
    .dn_req_tag          (dn_req_tag),
    .dn_req_addr         (dn_req_addr),
    .dn_req_data         (dn_req_data),
    .dn_req_mac          (dn_req_mac),
    .dn_req_last         (dn_req_last),
    .dn_rsp_valid        (dn_rsp_valid),
    .dn_rsp_ready        (dn_rsp_ready),
    .dn_rsp_tag          (dn_rsp_tag),
    .dn_rsp_data         (dn_rsp_data),
    .dn_rsp_mac          (dn_rsp_mac),
    .dn_rsp_last         (dn_rsp_last),
    .request_write       (request_write),
    .request_beat        (request_beat),
    .request_data        (request_data),
    .request_advance     (request_advance),
    .request_far_pointer (request_far_pointer),
    .request_usable      (request_usable),
    .response_start      (response_start),
    .response_available  (response_available),
    .response_second     (response_second),
    .response_usable     (response_usable),
    .response_valid      (response_valid),
    .response_index      (response_index),
    .response_data       (response_data),
    .response_mac        (response_mac),
    .response_tag        (response_tag),
    .accepted_count      (accepted_count),
    .mc_reset_seen       (mc_reset_seen)
  );

  assign response_idle = !response_available && !response_second && !response_valid;

  // DOWNSTREAM REQUEST QUEUE
  logic       table_write;
  logic [1:0] table_slice;
  logic [4:0] table_entry;
  logic       table_forward;
  logic [7:0] table_up_tag;

  // A slice's tag has bit 7 clear and an entry below CB_DEPTH, and the slice ties the other bits, so
  // they would reach the queue's buffers as flip-flops without a timing arc. Only the live bits are
  // queued.
  localparam logic [7:0] SLICE_TAG_BITS = {1'b0, 2'b11, 5'((1 << $clog2(CB_DEPTH)) - 1)};
  logic [31:0] queued_tag;

  assign queued_tag = dn_tag & {4{SLICE_TAG_BITS}};

  mie_dn_queue u_dn_queue (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .slice_valid      (dn_valid),
    .slice_ready      (dn_ready),
    .slice_write      (dn_write),
    .slice_tag        (queued_tag),
    .slice_addr       (dn_addr),
    .slice_mac        (dn_mac),
    .slice_data       (dn_data),
    .slice_last       (dn_last),
    .slice_forward    (dn_forward),
    .slice_up_tag     (dn_up_tag),
    .slice_accept     (dn_accept),
    .mc_restart       (mc_restart),
    .node_valid       (dnq_valid),
    .node_ready       (dnq_ready),
    .node_write       (dnq_write),
    .node_tag         (dnq_tag),
    .node_addr        (dnq_addr),
    .node_mac         (dnq_mac),
    .node_line        (dnq_line),
    .node_accept      (dnq_accept),
    .fifo_write       (request_write),
    .fifo_beat        (request_beat),
    .fifo_data        (request_data),
    .fifo_advance     (request_advance),
    .fifo_far_pointer (request_far_pointer),
    .fifo_usable      (request_usable),
    .response_usable  (response_usable),
    .accepted_count   (accepted_count),
    .mc_reset_seen    (mc_reset_seen),
    .table_write      (table_write),
    .table_slice      (table_slice),
    .table_entry      (table_entry),
    .table_forward    (table_forward),
    .table_up_tag     (table_up_tag),
    .idle             (queue_idle)
  );

  // READ TABLE
  logic       lookup_forward;
  logic [7:0] lookup_up_tag;

  mie_top_read_table #(.DEPTH(CB_DEPTH)) u_read_table (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .write          (table_write),
    .write_slice    (table_slice),
    .write_entry    (table_entry),
    .write_forward  (table_forward),
    .write_up_tag   (table_up_tag),
    .lookup_tag     (response_tag),
    .lookup_forward (lookup_forward),
    .lookup_up_tag  (lookup_up_tag)
  );

  // SLICE INPUT BUS
  logic merge_room;

  mie_slice_bus u_slice_bus (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .bus_valid          (bus_valid),
    .bus_kind           (bus_kind),
    .bus_write          (bus_write),
    .bus_tag            (bus_tag),
    .bus_addr           (bus_addr),
    .bus_aux            (bus_aux),
    .bus_level          (bus_level),
    .bus_data           (bus_data),
    .bus_last           (bus_last),
    .req_credit         (req_credit),
    .job_credit         (job_credit),
    .response_available (response_available),
    .response_second    (response_second),
    .merge_room         (merge_room),
    .response_start     (response_start),
    .response_valid     (response_valid),
    .response_index     (response_index),
    .response_data      (response_data),
    .response_mac       (response_mac),
    .response_tag       (response_tag),
    .ans_valid          (ans_valid),
    .ans_ready          (ans_ready),
    .ans_slice          (ans_slice),
    .ans_tag            (ans_tag),
    .ans_counter        (ans_counter),
    .ans_fail           (ans_fail),
    .job_credit_free    (job_credit_free),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_slice          (job_slice),
    .job_id             (job_number),
    .job_addr           (job_addr),
    .job_level          (job_level),
    .job_counter        (job_counter),
    .job_line           (job_line),
    .node_rsp_valid     (node_rsp_valid),
    .node_rsp_tag       (node_rsp_tag),
    .node_rsp_line      (node_rsp_line),
    .node_rsp_mac       (node_rsp_mac),
    .head_valid         (head_valid),
    .head_write         (head_write),
    .head_tag           (head_tag),
    .head_addr          (head_addr),
    .head_slice         (head_slice),
    .head_beat          (head_beat),
    .head_data          (head_data),
    .head_pop           (head_pop),
    .message_valid      (message_valid),
    .message_register   (message_register),
    .message_beat       (message_beat),
    .message_data       (message_data),
    .message_sent       (message_sent),
    .idle               (bus_idle)
  );

  // RESPONSE MERGE
  mie_response_merge u_response_merge (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .up_rsp_valid   (up_rsp_valid),
    .up_rsp_ready   (up_rsp_ready),
    .up_rsp_kind    (up_rsp_kind),
    .up_rsp_tag     (up_rsp_tag),
    .up_rsp_status  (up_rsp_status),
    .up_rsp_data    (up_rsp_data),
    .up_rsp_last    (up_rsp_last),
    .slice_valid    (rsp_valid),
    .slice_ready    (rsp_ready),
    .slice_kind     (rsp_kind),
    .slice_tag      (rsp_tag),
    .slice_status   (rsp_status),
    .response_valid (response_valid),
    .response_index (response_index),
    .response_data  (response_data),
    .table_forward  (lookup_forward),
    .table_up_tag   (lookup_up_tag),
    .merge_room     (merge_room),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_tag       (done_tag),
    .done_status    (done_status),
    .empty          (merge_empty)
  );

  // SIDE BAND
  mie_sideband u_sideband (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .accepting   (accepting),
    .slice_valid (event_valid),
    .slice_ready (event_ready),
    .slice_kind  (event_kind),
    .slice_addr  (event_addr),
    .node_valid  (ev_valid),
    .node_ready  (ev_ready),
    .node_kind   (ev_kind),
    .node_addr   (ev_addr),
    .sb_valid    (sb_valid),
    .sb_event    (sb_event),
    .sb_addr     (sb_addr),
    .sb_lost     (sb_lost)
  );

endmodule
