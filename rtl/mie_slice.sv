// One slice of the integrity engine: MAC unit, leaf-counter cache and commit buffer.
module mie_slice #(
  parameter int CB_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [1:0]   slice_id,
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic         in_write,
  input  logic [7:0]   in_tag,
  input  logic [29:0]  in_addr,
  input  logic [63:0]  in_aux,
  input  logic [2:0]   in_level,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         req_credit,
  output logic         job_credit,
  output logic         dn_valid,
  input  logic         dn_ready,
  output logic         dn_write,
  output logic [7:0]   dn_tag,
  output logic [29:0]  dn_addr,
  output logic [27:0]  dn_mac,
  output logic [127:0] dn_data,
  output logic         dn_last,
  output logic         dn_forward,
  output logic [7:0]   dn_up_tag,
  input  logic         dn_accept,
  input  logic         mc_restart,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_kind,
  output logic [7:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic         node_valid,
  input  logic         node_ready,
  output logic [1:0]   node_op,
  output logic [19:0]  node_index,
  output logic [7:0]   node_tag,
  output logic         job_done,
  output logic [7:0]   job_id,
  output logic [27:0]  job_mac,
  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_kind,
  output logic [29:0]  event_addr,
  output logic         idle
);

  localparam logic [2:0] MESSAGE_REQUEST = 3'd0;
  localparam logic [2:0] MESSAGE_DATA = 3'd1;
  localparam logic [2:0] MESSAGE_NODE = 3'd2;
  localparam logic [2:0] MESSAGE_JOB = 3'd3;
  localparam logic [2:0] MESSAGE_CONFIG = 3'd4;

  localparam logic [3:0] REGISTER_KEY = 4'd0;
  localparam logic [3:0] REGISTER_RANGE = 4'd1;

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic         in_valid_q;
  logic [2:0]   in_kind_q;
  logic         in_write_q;
  logic [7:0]   in_tag_q;
  logic [29:0]  in_addr_q;
  logic [63:0]  in_aux_q;
  logic [2:0]   in_level_q;
  logic [255:0] in_data_q;
  logic         in_last_q;
  logic         dn_accept_q;
  logic         mc_restart_q;
  logic         clk_input;

  mie_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      dn_accept_q <= 1'b0;
      mc_restart_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      dn_accept_q <= dn_accept;
      mc_restart_q <= mc_restart;
    end
  end

  always_ff @(posedge clk_input) begin
    in_kind_q <= in_kind;
    in_write_q <= in_write;
    in_tag_q <= in_tag;
    in_addr_q <= in_addr;
    in_aux_q <= in_aux;
    in_level_q <= in_level;
    in_data_q <= in_data;
    in_last_q <= in_last;
  end

  // MESSAGE DECODE
  logic second_beat;
  logic first_beat;
  logic request_beat;
  logic data_beat;
  logic node_answer;
  logic job_beat;
  logic config_beat;

  always_ff @(posedge clk) begin
    if (!reset_n)
      second_beat <= 1'b0;
    else if (in_valid_q)
      second_beat <= !in_last_q;
  end

  assign first_beat = !second_beat;
  assign request_beat = in_valid_q & (in_kind_q == MESSAGE_REQUEST);
  assign data_beat = in_valid_q & (in_kind_q == MESSAGE_DATA);
  assign node_answer = in_valid_q & (in_kind_q == MESSAGE_NODE);
  assign job_beat = in_valid_q & (in_kind_q == MESSAGE_JOB);
  assign config_beat = in_valid_q & (in_kind_q == MESSAGE_CONFIG) & first_beat;

  // CONFIGURATION
  logic [255:0] key;
  logic         key_loaded;
  logic [1:0]   range_region;
  logic [28:0]  range_size;
  logic [6:0]   tree_base;
  logic         reinit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key <= '0;
      key_loaded <= 1'b0;
      range_region <= '0;
      range_size <= '0;
      tree_base <= '0;
      reinit <= 1'b0;
    end else begin
      reinit <= config_beat && (in_addr_q[3:0] == REGISTER_KEY || in_addr_q[3:0] == REGISTER_RANGE);
      if (config_beat && in_addr_q[3:0] == REGISTER_KEY) begin
        key <= in_data_q;
        key_loaded <= 1'b1;
      end
      if (config_beat && in_addr_q[3:0] == REGISTER_RANGE) begin
        range_region <= in_data_q[1:0];
        range_size <= in_data_q[60:32];
        tree_base <= in_data_q[102:96];
      end
    end
  end

  // REQUEST BUFFER
  logic [1:0]             place_used;
  logic [1:0]             place_pending;     // not yet taken by the tag stage
  logic [1:0]             place_write;
  logic [1:0][7:0]        place_tag;
  logic [1:0][29:0]       place_addr;
  logic [1:0][1:0][255:0] place_data;
  logic                   arrival_place;
  logic                   arrival_place_q;
  logic                   older_place;
  logic                   head_place;
  logic                   request_take;
  logic                   copy_half;
  logic                   copy_slot;
  logic                   copy_request_done;
  logic                   copy_request_slot;
  logic [1:0]             place_free;
  logic [1:0]             credits_owed;
  logic [255:0]           copy_data;
  logic [2:0]             credits_now;

  assign arrival_place = place_used[0];
  assign head_place = place_pending[older_place] ? older_place : !older_place;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      place_used <= '0;
      place_pending <= '0;
      older_place <= 1'b0;
    end else begin
      if (request_beat && first_beat) begin
        place_used[arrival_place] <= 1'b1;
        place_pending[arrival_place] <= 1'b1;
        if (!place_pending[!arrival_place] || (request_take && head_place == !arrival_place))
          older_place <= arrival_place;
        else
          older_place <= !arrival_place;
      end
      if (request_take)
        place_pending[head_place] <= 1'b0;
      for (int place = 0; place < 2; place++) begin
        if (place_free[place])
          place_used[place] <= 1'b0;
      end
    end
  end

  assign place_free[0] = (request_take && head_place == 1'b0 && !place_write[0]) || (copy_request_done && copy_request_slot == 1'b0);
  assign place_free[1] = (request_take && head_place == 1'b1 && !place_write[1]) || (copy_request_done && copy_request_slot == 1'b1);

  always_ff @(posedge clk) begin
    if (request_beat && first_beat) begin
      arrival_place_q <= arrival_place;
      place_write[arrival_place] <= in_write_q;
      place_tag[arrival_place] <= in_tag_q;
      place_addr[arrival_place] <= in_addr_q;
    end
  end

  for (genvar place = 0; place < 2; place++) begin : g_place
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic load;
      logic clk_half;

      assign load = request_beat && (half == 0 ? (first_beat && arrival_place == 1'(place)) : (!first_beat && arrival_place_q == 1'(place)));

      mie_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (clk_half)
      );

      always_ff @(posedge clk_half) begin
        place_data[place][half] <= in_data_q;
      end
    end
  end

  assign copy_data = copy_slot ? (copy_half ? place_data[1][1] : place_data[1][0])
                              : (copy_half ? place_data[0][1] : place_data[0][0]);

  // One credit pulse per cycle, so two places freed together are returned over two cycles.
  assign credits_now = {1'b0, credits_owed} + 3'(place_free[0]) + 3'(place_free[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      req_credit <= credits_now != 3'd0;
      credits_owed <= 2'(credits_now - 3'(credits_now != 3'd0));
    end
  end

  // JOB BUFFER
  logic         job_buffer_valid;
  logic [7:0]   job_buffer_id;
  logic [63:0]  job_buffer_counter;
  logic [29:0]  job_buffer_address;
  logic [2:0]   job_buffer_level;
  logic [511:0] job_buffer_data;
  logic         job_taken;
  logic         job_direct;
  logic         job_started;         // the JOB on the input bus started on its first beat

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_buffer_valid <= 1'b0;
      job_started <= 1'b0;
      job_credit <= 1'b0;
    end else begin
      job_credit <= job_taken;
      if (job_beat && first_beat)
        job_started <= job_direct;
      if (job_beat && !first_beat && !job_started)
        job_buffer_valid <= 1'b1;
      else if (job_taken && !job_direct)
        job_buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_beat && first_beat) begin
      job_buffer_id <= in_tag_q;
      job_buffer_counter <= in_aux_q;
      job_buffer_address <= in_addr_q;
      job_buffer_level <= in_level_q;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_job
    logic load;
    logic clk_half;

    assign load = job_beat && (half == 0 ? first_beat : !first_beat);

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_half)
    );

    always_ff @(posedge clk_half) begin
      job_buffer_data[256*half +: 256] <= in_data_q;
    end
  end

  // LEAF-COUNTER CACHE
  logic         init_done;
  logic         alloc_valid;
  logic [2:0]   alloc_kind;
  logic [29:0]  alloc_address;
  logic [7:0]   alloc_up_tag;
  logic [6:0]   alloc_slot;
  logic [63:0]  alloc_counter;
  logic         alloc_protected;
  logic         alloc_unchecked;
  logic         alloc_poisoned;
  logic [1:0]   alloc_copy;
  logic         alloc_copy_slot;
  logic         alloc_ready;
  logic [4:0]   free_entries;
  logic [255:0] leaf_half_data;
  logic         copy_leaf_done;
  logic [29:0]  query_address;
  logic         forward_valid;
  logic [7:0]   forward_low;
  logic [6:0]   query_slot;
  logic         slot_fill_pending;
  logic         slot_fill_failed;
  logic         slot_fill_unverified;
  logic         slot_in_use;
  logic [4:0]   pin_set;
  logic [3:0]   pinned_ways;
  logic         resign_live;
  logic         fill_failed_valid;
  logic [6:0]   fill_failed_slot;
  logic         fill_failed_ready;
  logic [63:0]  resign_base;
  logic         commit_request;
  logic [6:0]   commit_slot;
  logic [5:0]   commit_index;
  logic         commit_grant;
  logic         install_request;
  logic [6:0]   install_slot;
  logic         install_zero;
  logic         install_port_request;
  logic         install_port_half;
  logic         install_port_grant;
  logic [255:0] install_data;
  logic         install_done;
  logic         rebase_event_valid;
  logic [29:0]  rebase_event_addr;
  logic         rebase_event_taken;
  logic         cache_busy;

  mie_leaf_cache u_leaf_cache (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .slice_id             (slice_id),
    .key_loaded           (key_loaded),
    .range_region         (range_region),
    .range_size           (range_size),
    .tree_base            (tree_base),
    .reinit               (reinit),
    .init_done            (init_done),
    .request_valid        (place_pending[head_place]),
    .request_write        (place_write[head_place]),
    .request_tag          (place_tag[head_place]),
    .request_addr         (place_addr[head_place]),
    .request_slot         (head_place),
    .request_take         (request_take),
    .alloc_valid          (alloc_valid),
    .alloc_kind           (alloc_kind),
    .alloc_address        (alloc_address),
    .alloc_up_tag         (alloc_up_tag),
    .alloc_slot           (alloc_slot),
    .alloc_counter        (alloc_counter),
    .alloc_protected      (alloc_protected),
    .alloc_unchecked      (alloc_unchecked),
    .alloc_poisoned       (alloc_poisoned),
    .alloc_copy           (alloc_copy),
    .alloc_copy_slot      (alloc_copy_slot),
    .alloc_ready          (alloc_ready),
    .free_entries         (free_entries),
    .copy_half            (copy_half),
    .leaf_half_data       (leaf_half_data),
    .copy_leaf_done       (copy_leaf_done),
    .query_address        (query_address),
    .forward_valid        (forward_valid),
    .forward_low          (forward_low),
    .query_slot           (query_slot),
    .slot_fill_pending    (slot_fill_pending),
    .slot_fill_failed     (slot_fill_failed),
    .slot_fill_unverified (slot_fill_unverified),
    .slot_in_use          (slot_in_use),
    .pin_set              (pin_set),
    .pinned_ways          (pinned_ways),
    .resign_live          (resign_live),
    .fill_failed_valid    (fill_failed_valid),
    .fill_failed_slot     (fill_failed_slot),
    .fill_failed_ready    (fill_failed_ready),
    .resign_base          (resign_base),
    .commit_request       (commit_request),
    .commit_slot          (commit_slot),
    .commit_index         (commit_index),
    .commit_grant         (commit_grant),
    .install_request      (install_request),
    .install_slot         (install_slot),
    .install_zero         (install_zero),
    .install_port_request (install_port_request),
    .install_port_half    (install_port_half),
    .install_port_grant   (install_port_grant),
    .install_data         (install_data),
    .install_done         (install_done),
    .rebase_event_valid   (rebase_event_valid),
    .rebase_event_addr    (rebase_event_addr),
    .rebase_event_taken   (rebase_event_taken),
    .busy                 (cache_busy)
  );

  // MAC UNIT
  logic         mac_job_valid;
  logic         mac_job_ready;
  logic [255:0] mac_job_data;
  logic [63:0]  mac_job_counter;
  logic [31:0]  mac_job_length;
  logic [31:0]  mac_job_flags;
  logic [7:0]   mac_job_id;
  logic [255:0] mac_job_tail;
  logic         mac_done_valid;
  logic [7:0]   mac_done_id;
  logic [27:0]  mac_done_mac;
  logic         mac_busy;

  mie_mac u_mac (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .key         (key),
    .job_valid   (mac_job_valid),
    .job_ready   (mac_job_ready),
    .job_data    (mac_job_data),
    .job_counter (mac_job_counter),
    .job_length  (mac_job_length),
    .job_flags   (mac_job_flags),
    .job_id      (mac_job_id),
    .job_tail    (mac_job_tail),
    .done_valid  (mac_done_valid),
    .done_id     (mac_done_id),
    .done_mac    (mac_done_mac),
    .busy        (mac_busy)
  );

  // COMMIT BUFFER
  logic         event_push;
  logic [1:0]   event_push_kind;
  logic [29:0]  event_push_addr;
  logic         buffer_empty;

  mie_commit_buffer #(
    .CB_DEPTH (CB_DEPTH)
  ) u_commit_buffer (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .slice_id             (slice_id),
    .data_beat            (data_beat),
    .node_answer          (node_answer),
    .job_beat             (job_beat & first_beat),
    .first_beat           (first_beat),
    .in_tag               (in_tag_q),
    .in_addr              (in_addr_q),
    .in_aux               (in_aux_q),
    .in_level             (in_level_q),
    .in_data              (in_data_q),
    .in_last              (in_last_q),
    .alloc_valid          (alloc_valid),
    .alloc_kind           (alloc_kind),
    .alloc_address        (alloc_address),
    .alloc_up_tag         (alloc_up_tag),
    .alloc_slot           (alloc_slot),
    .alloc_counter        (alloc_counter),
    .alloc_protected      (alloc_protected),
    .alloc_unchecked      (alloc_unchecked),
    .alloc_poisoned       (alloc_poisoned),
    .alloc_copy           (alloc_copy),
    .alloc_copy_slot      (alloc_copy_slot),
    .alloc_ready          (alloc_ready),
    .free_entries         (free_entries),
    .copy_half            (copy_half),
    .copy_slot            (copy_slot),
    .request_half_data    (copy_data),
    .leaf_half_data       (leaf_half_data),
    .copy_request_done    (copy_request_done),
    .copy_request_slot    (copy_request_slot),
    .copy_leaf_done       (copy_leaf_done),
    .query_address        (query_address),
    .forward_valid        (forward_valid),
    .forward_low          (forward_low),
    .query_slot           (query_slot),
    .slot_fill_pending    (slot_fill_pending),
    .slot_fill_failed     (slot_fill_failed),
    .slot_fill_unverified (slot_fill_unverified),
    .slot_in_use          (slot_in_use),
    .pin_set              (pin_set),
    .pinned_ways          (pinned_ways),
    .resign_live          (resign_live),
    .fill_failed_valid    (fill_failed_valid),
    .fill_failed_slot     (fill_failed_slot),
    .fill_failed_ready    (fill_failed_ready),
    .resign_base          (resign_base),
    .commit_request       (commit_request),
    .commit_slot          (commit_slot),
    .commit_index         (commit_index),
    .commit_grant         (commit_grant),
    .install_request      (install_request),
    .install_slot         (install_slot),
    .install_zero         (install_zero),
    .install_port_request (install_port_request),
    .install_port_half    (install_port_half),
    .install_port_grant   (install_port_grant),
    .install_data         (install_data),
    .install_done         (install_done),
    .mac_job_valid        (mac_job_valid),
    .mac_job_ready        (mac_job_ready),
    .mac_job_data         (mac_job_data),
    .mac_job_counter      (mac_job_counter),
    .mac_job_length       (mac_job_length),
    .mac_job_flags        (mac_job_flags),
    .mac_job_id           (mac_job_id),
    .mac_job_tail         (mac_job_tail),
    .mac_done_valid       (mac_done_valid),
    .mac_done_id          (mac_done_id),
    .mac_done_mac         (mac_done_mac),
    .job_buffer_valid     (job_buffer_valid),
    .job_buffer_id        (job_buffer_id),
    .job_buffer_counter   (job_buffer_counter),
    .job_buffer_address   (job_buffer_address),
    .job_buffer_level     (job_buffer_level),
    .job_buffer_data      (job_buffer_data),
    .job_taken            (job_taken),
    .job_direct           (job_direct),
    .job_result_valid     (job_done),
    .job_result_id        (job_id),
    .job_result_mac       (job_mac),
    .dn_valid             (dn_valid),
    .dn_ready             (dn_ready),
    .dn_write             (dn_write),
    .dn_tag               (dn_tag),
    .dn_addr              (dn_addr),
    .dn_mac               (dn_mac),
    .dn_data              (dn_data),
    .dn_last              (dn_last),
    .dn_forward           (dn_forward),
    .dn_up_tag            (dn_up_tag),
    .dn_accept            (dn_accept_q),
    .mc_restart           (mc_restart_q),
    .node_valid           (node_valid),
    .node_ready           (node_ready),
    .node_op              (node_op),
    .node_index           (node_index),
    .node_tag             (node_tag),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_kind             (rsp_kind),
    .rsp_tag              (rsp_tag),
    .rsp_status           (rsp_status),
    .event_push           (event_push),
    .event_push_kind      (event_push_kind),
    .event_push_addr      (event_push_addr),
    .empty                (buffer_empty)
  );

  // EVENTS
  // A full queue drops the event, and the top marks the next one it reports.
  logic        queue_push;
  logic [31:0] queue_entry;

  assign rebase_event_taken = rebase_event_valid & !event_push;
  assign queue_push = event_push | rebase_event_valid;
  assign queue_entry = event_push ? {event_push_kind, event_push_addr} : {2'd3, rebase_event_addr};

  mie_slice_queue #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_events (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (queue_push),
    .push_data (queue_entry),
    .ready     (event_ready),
    .valid     (event_valid),
    .data      ({event_kind, event_addr}),
    .space     ()
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!reset_n)
      idle <= 1'b0;
    else
      idle <= init_done & !cache_busy & buffer_empty & (place_used == '0) & !job_buffer_valid
            & !mac_busy & !event_valid & !in_valid_q & (credits_owed == '0);
  end

endmodule
