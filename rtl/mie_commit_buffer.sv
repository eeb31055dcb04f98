// In-order entries that carry each line through its check, signature, downstream transfer and retire.
module mie_commit_buffer #(
  parameter int CB_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,

  // INPUT BUS, from the slice input register
  input  logic         data_beat,            // DATA beat for this slice
  input  logic         node_answer,
  input  logic         job_beat,             // first beat of a JOB
  input  logic         first_beat,           // first beat of a two-beat message
  input  logic [7:0]   in_tag,
  input  logic [29:0]  in_addr,
  input  logic [63:0]  in_aux,
  input  logic [2:0]   in_level,
  input  logic [255:0] in_data,
  input  logic         in_last,

  // ALLOCATION
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_kind,
  input  logic [29:0]  alloc_address,
  input  logic [7:0]   alloc_up_tag,
  input  logic [6:0]   alloc_slot,
  input  logic [63:0]  alloc_counter,
  input  logic         alloc_protected,
  input  logic         alloc_unchecked,      // counter zero, no check
  input  logic         alloc_poisoned,
  input  logic [1:0]   alloc_copy,           // 1 request buffer, 2 leaf line
  input  logic         alloc_copy_slot,
  output logic         alloc_ready,
  output logic [4:0]   free_entries,

  // LINE COPIES
  output logic         copy_half,
  output logic         copy_slot,
  input  logic [255:0] request_half_data,
  input  logic [255:0] leaf_half_data,
  output logic         copy_request_done,
  output logic         copy_request_slot,
  output logic         copy_leaf_done,

  // QUERIES FROM THE LEAF CACHE
  input  logic [29:0]  query_address,
  output logic         forward_valid,
  output logic [7:0]   forward_low,          // low byte of the forwarded counter
  input  logic [6:0]   query_slot,
  output logic         slot_fill_pending,
  output logic         slot_fill_failed,
  output logic         slot_fill_unverified, // a fill on the slot has not passed its check
  output logic         slot_in_use,
  input  logic [4:0]   pin_set,
  output logic [3:0]   pinned_ways,
  output logic         resign_live,
  output logic         fill_failed_valid,
  output logic [6:0]   fill_failed_slot,
  input  logic         fill_failed_ready,
  input  logic [63:0]  resign_base,

  // LEAF CACHE OPERATIONS
  output logic         commit_request,
  output logic [6:0]   commit_slot,
  output logic [5:0]   commit_index,
  input  logic         commit_grant,
  output logic         install_request,
  output logic [6:0]   install_slot,
  output logic         install_zero,
  input  logic         install_port_request,
  input  logic         install_port_half,
  output logic         install_port_grant,
  output logic [255:0] install_data,
  input  logic         install_done,

  // MAC UNIT
  output logic         mac_job_valid,
  input  logic         mac_job_ready,
  output logic [255:0] mac_job_data,
  output logic [63:0]  mac_job_counter,
  output logic [31:0]  mac_job_length,
  output logic [31:0]  mac_job_flags,
  output logic [7:0]   mac_job_id,
  output logic [255:0] mac_job_tail,
  input  logic         mac_done_valid,
  input  logic [7:0]   mac_done_id,
  input  logic [27:0]  mac_done_mac,

  // UPPER-TREE JOBS
  input  logic         job_buffer_valid,
  input  logic [7:0]   job_buffer_id,
  input  logic [63:0]  job_buffer_counter,
  input  logic [29:0]  job_buffer_address,
  input  logic [2:0]   job_buffer_level,
  input  logic [511:0] job_buffer_data,
  output logic         job_taken,
  output logic         job_direct,           // the JOB on the input bus started at once
  output logic         job_result_valid,
  output logic [7:0]   job_result_id,
  output logic [27:0]  job_result_mac,

  // DOWNSTREAM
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

  // NODE REQUESTS
  output logic         node_valid,
  input  logic         node_ready,
  output logic [1:0]   node_op,
  output logic [19:0]  node_index,
  output logic [7:0]   node_tag,

  // RESPONSES AND EVENTS
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_kind,
  output logic [7:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic         event_push,
  output logic [1:0]   event_push_kind,
  output logic [29:0]  event_push_addr,
  output logic         empty
);

  localparam int INDEX_BITS = $clog2(CB_DEPTH);
  localparam int ACK_DEPTH = 2 * CB_DEPTH;

  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_EVICT = 3'd3;
  localparam logic [2:0] KIND_RESIGN = 3'd4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_POISON = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [1:0] EVENT_MAC_FAIL = 2'd1;
  localparam logic [1:0] EVENT_TREE_FAIL = 2'd2;

  localparam logic [1:0] NODE_GET = 2'd0;
  localparam logic [1:0] NODE_INC = 2'd1;
  localparam logic [1:0] NODE_DONE = 2'd2;

  localparam logic [1:0] COPY_LEAF = 2'd2;

  localparam logic [1:0] TAIL_BUFFER = 2'd1;
  localparam logic [1:0] TAIL_INPUT = 2'd2;
  localparam logic [1:0] TAIL_PORT = 2'd3;

  typedef logic [CB_DEPTH-1:0] vector_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // HELPERS
  function automatic vector_t first_one(input vector_t candidates);
    vector_t result;
    logic    found;
    result = '0;
    found = 1'b0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      if (candidates[entry] && !found) begin
        result[entry] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic index_t to_index(input vector_t one_hot);
    index_t result;
    result = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      if (one_hot[entry])
        result |= index_t'(entry);
    end
    return result;
  endfunction

  function automatic vector_t to_vector(input index_t index);
    vector_t result;
    result = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      if (index == index_t'(entry))
        result[entry] = 1'b1;
    end
    return result;
  endfunction

  function automatic index_t advance(input index_t index);
    if (index == index_t'(CB_DEPTH - 1))
      return '0;
    return index + index_t'(1);
  endfunction

  // ENTRY STATE
  vector_t                            live;
  logic [CB_DEPTH-1:0][2:0]           kind;
  vector_t                            protected_line;
  logic [CB_DEPTH-1:0][29:0]          address;
  logic [CB_DEPTH-1:0][7:0]           up_tag;
  logic [CB_DEPTH-1:0][6:0]           slot;
  logic [CB_DEPTH-1:0][63:0]          counter;
  logic [CB_DEPTH-1:0][27:0]          mac;
  vector_t                            unchecked;
  vector_t                            signed_line;      // mac holds the signature
  vector_t                            fill_link;        // counter from a fill not yet checked
  logic [CB_DEPTH-1:0][CB_DEPTH-1:0]  fill_vector;      // the fill the counter came from
  vector_t                            tree_poisoned;
  vector_t                            mac_failed;
  vector_t                            superseded;       // a younger write to the line exists
  vector_t                            low_present;      // line bits 255:0 written
  vector_t                            high_present;
  vector_t                            mac_busy;
  vector_t                            checked;
  vector_t                            node_asked;
  vector_t                            parent_known;
  vector_t                            parent_failed;
  vector_t                            done_sent;
  vector_t                            dn_sent;
  vector_t                            dn_done;          // write accepted downstream
  vector_t                            writing;          // re-sign entry past its check
  vector_t                            installed;
  vector_t                            fail_reported;
  logic [CB_DEPTH-1:0][CB_DEPTH-1:0]  dependency;       // older entries on the same line

  // POINTERS
  logic                 allocate;
  index_t               head;
  index_t               tail;
  logic [INDEX_BITS:0]  count;
  vector_t              head_vector;       // head as a one-hot register
  vector_t              at_or_after_head;

  always_comb begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      at_or_after_head[entry] = index_t'(entry) >= head;
    end
  end

  function automatic vector_t oldest(input vector_t candidates, input vector_t upper_mask);
    vector_t upper;
    upper = candidates & upper_mask;
    if (|upper)
      return first_one(upper);
    return first_one(candidates);
  endfunction

  // KIND DECODE
  vector_t is_read;
  vector_t is_write;
  vector_t is_fill;
  vector_t is_evict;
  vector_t is_resign;
  vector_t data_full;
  vector_t fill_failed;
  vector_t write_phase;
  vector_t has_slot;

  always_comb begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      is_read[entry] = kind[entry] == KIND_READ;
      is_write[entry] = kind[entry] == KIND_WRITE;
      is_fill[entry] = kind[entry] == KIND_FILL;
      is_evict[entry] = kind[entry] == KIND_EVICT;
      is_resign[entry] = kind[entry] == KIND_RESIGN;
      data_full[entry] = low_present[entry] & high_present[entry];
    end
  end

  assign fill_failed = is_fill & (mac_failed | parent_failed);
  assign write_phase = is_write | is_evict | (is_resign & writing);
  assign has_slot = live & (((is_read | is_write) & protected_line) | is_fill | is_resign);

  // LINE ORDER
  vector_t done_downstream;
  vector_t blocking;
  vector_t order_ok;

  assign done_downstream = (is_read & data_full)
                         | (is_write & (dn_done | tree_poisoned))
                         | (is_fill & (data_full | fill_failed | (parent_known & unchecked)))
                         | (is_evict & (dn_done | parent_failed))
                         | (is_resign & ((writing & dn_done) | (checked & mac_failed)));
  assign blocking = live & ~done_downstream;

  always_comb begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      order_ok[entry] = !(|(dependency[entry] & blocking));
    end
  end

  // READINESS
  vector_t dn_want;
  vector_t node_get;
  vector_t node_inc;
  vector_t node_finish;
  vector_t node_want;
  vector_t check_ready;
  vector_t sign_ready;
  vector_t mac_want;
  vector_t direct_ok;
  vector_t auto_check;

  assign dn_want = live & ~dn_sent & order_ok & (is_read
                 | (is_write & ~tree_poisoned & ~fill_link & data_full & (signed_line | ~protected_line))
                 | (is_fill & parent_known & ~parent_failed & ~unchecked)
                 | (is_evict & signed_line & data_full)
                 | (is_resign & (~writing | signed_line)));

  assign node_get = live & is_fill & ~node_asked & order_ok;
  assign node_inc = live & is_evict & ~node_asked;
  assign node_finish = live & parent_known & ~parent_failed & ~done_sent & ((is_fill & checked) | (is_evict & dn_done));
  assign node_want = node_get | node_inc | node_finish;

  assign direct_ok = live & ~mac_busy & ~checked & ((is_read & protected_line & ~unchecked & ~tree_poisoned)
                   | (is_fill & parent_known & ~parent_failed & ~unchecked)
                   | (is_resign & ~writing & ~unchecked));
  assign check_ready = direct_ok & data_full;
  assign sign_ready = live & ~mac_busy & ~signed_line & ((is_write & protected_line & data_full & ~tree_poisoned)
                    | (is_evict & parent_known & ~parent_failed & data_full)
                    | (is_resign & writing));
  assign mac_want = check_ready | sign_ready;

  assign auto_check = live & ~checked & ~mac_busy & ((data_full & is_read & (~protected_line | unchecked | tree_poisoned))
                    | (data_full & is_resign & ~writing & unchecked)
                    | (is_fill & parent_known & ~parent_failed & unchecked));

  // INPUT BUS DECODE
  index_t  data_entry;
  vector_t data_vector;
  index_t  node_entry;
  logic    node_failure;

  assign data_entry = in_tag[INDEX_BITS-1:0];
  assign data_vector = to_vector(data_entry) & {CB_DEPTH{data_beat}};
  assign node_entry = in_tag[INDEX_BITS-1:0];
  assign node_failure = in_data[1:0] == 2'd1;

  logic    install_pending;
  index_t  install_entry_index;
  vector_t install_entry_vector;

  // READ PORTS
  // The MAC port reads the low half of the buffered candidate, and the high half of the entry
  // started in the last cycle. Its selects are registered one-hot vectors. The downstream port
  // serves a write burst until its last quarter is loaded, then a write start, then install.
  logic                    tail_from_port;
  vector_t                 mac_low_select;
  vector_t                 mac_high_select;
  logic [255:0]            mac_port_data;
  logic                    burst_needs_port;
  index_t                  dn_entry;
  vector_t                 dn_entry_vector;
  logic [1:0]              dn_quarter;
  logic                    port_for_start;
  logic                    port_for_install;
  vector_t                 dn_port_vector;
  logic                    dn_port_half;
  logic [255:0]            dn_port_data;
  logic [CB_DEPTH-1:0][511:0] line;
  logic [1:0]              next_quarter;

  vector_t choice;
  vector_t choice_next;
  vector_t accepted_last;          // entries started in the last cycle
  logic    choice_valid;
  logic    choice_meta;
  logic    choice_live;
  logic    select_choice;
  vector_t dn_choice;
  vector_t dn_choice_next;
  logic    dn_choice_live;
  logic    dn_choice_write;
  logic    start_write_wanted;

  assign next_quarter = dn_quarter + 2'd1;

  // The install entry is read whenever the port is otherwise free, so the select does not wait
  // for the install request.
  always_comb begin
    dn_port_vector = install_entry_vector;
    dn_port_half = install_port_half;
    port_for_start = 1'b0;
    port_for_install = 1'b0;
    if (burst_needs_port) begin
      dn_port_vector = dn_entry_vector;
      dn_port_half = next_quarter[1];
    end else if (start_write_wanted) begin
      dn_port_vector = dn_choice;
      dn_port_half = 1'b0;
      port_for_start = 1'b1;
    end else begin
      port_for_install = install_port_request;
    end
  end

  logic [CB_DEPTH:0][255:0] mac_port_chain;    // OR of the selected halves of entries below
  logic [CB_DEPTH:0][255:0] dn_port_chain;

  assign mac_port_chain[0] = '0;
  assign mac_port_data = mac_port_chain[CB_DEPTH];
  assign dn_port_chain[0] = '0;
  assign dn_port_data = dn_port_chain[CB_DEPTH];

  assign install_port_grant = port_for_install;
  assign install_data = dn_port_data;

  // LINE WRITES
  logic        copy_active;
  index_t      copy_entry;
  logic        copy_from_leaf;
  logic        copy_write;
  logic [255:0] bus_data;

  assign copy_write = copy_active & !data_beat;
  assign bus_data = data_beat ? in_data : (copy_from_leaf ? leaf_half_data : request_half_data);

  for (genvar entry = 0; entry < CB_DEPTH; entry++) begin : g_line
    logic [1:0] write_half;

    always_comb begin
      write_half = 2'b00;
      if (data_vector[entry])
        write_half = first_beat ? 2'b01 : 2'b10;
      else if (copy_write && copy_entry == index_t'(entry))
        write_half = copy_half ? 2'b10 : 2'b01;
    end

    mie_cb_line u_line (
      .clk        (clk),
      .scan_en    (scan_en),
      .write_half (write_half),
      .write_data (bus_data),
      .line       (line[entry])
    );

    assign mac_port_chain[entry+1] = mac_port_chain[entry]
                                   | ({256{mac_low_select[entry]}} & line[entry][255:0])
                                   | ({256{mac_high_select[entry]}} & line[entry][511:256]);

    assign dn_port_chain[entry+1] = dn_port_chain[entry]
                                  | ({256{dn_port_vector[entry] & !dn_port_half}} & line[entry][255:0])
                                  | ({256{dn_port_vector[entry] & dn_port_half}} & line[entry][511:256]);
  end

  // MAC FEED
  logic    direct_data;
  logic    direct_meta;
  logic    select_buffer_job;
  logic    select_direct_job;
  logic    select_direct_data;
  logic    choice_port_free;
  logic    mac_accept;
  vector_t accept_vector;
  vector_t mac_entry_vector;
  logic [1:0] tail_source;

  assign direct_data = data_beat & first_beat & direct_ok[data_entry];
  assign direct_meta = direct_data & is_fill[data_entry];
  assign choice_live = choice_valid & !(|(choice & accepted_last));
  assign choice_port_free = !tail_from_port;

  // Priority is upper-tree jobs, then metadata lines, then data lines, older before newer.
  always_comb begin
    select_buffer_job = 1'b0;
    select_direct_job = 1'b0;
    select_choice = 1'b0;
    select_direct_data = 1'b0;
    if (job_buffer_valid)
      select_buffer_job = 1'b1;
    else if (job_beat)
      select_direct_job = 1'b1;
    else if (choice_live && choice_meta && choice_port_free)
      select_choice = 1'b1;
    else if (direct_meta)
      select_direct_data = 1'b1;
    else if (choice_live && choice_port_free)
      select_choice = 1'b1;
    else if (direct_data)
      select_direct_data = 1'b1;
  end

  assign mac_job_valid = select_buffer_job | select_direct_job | select_choice | select_direct_data;
  assign mac_accept = mac_job_valid & mac_job_ready;
  assign mac_entry_vector = select_choice ? choice : (select_direct_data ? to_vector(data_entry) : '0);
  assign accept_vector = mac_entry_vector & {CB_DEPTH{mac_accept}};

  always_comb begin
    mac_job_counter = '0;
    mac_job_length = '0;
    mac_job_flags = '0;
    mac_job_id = '0;
    mac_job_data = in_data;
    if (select_buffer_job) begin
      mac_job_counter = job_buffer_counter;
      mac_job_length = {2'b00, job_buffer_address};
      mac_job_flags = {29'd0, job_buffer_level};
      mac_job_id = job_buffer_id;
      mac_job_data = job_buffer_data[255:0];
    end else if (select_direct_job) begin
      mac_job_counter = in_aux;
      mac_job_length = {2'b00, in_addr};
      mac_job_flags = {29'd0, in_level};
      mac_job_id = in_tag;
    end else begin
      for (int entry = 0; entry < CB_DEPTH; entry++) begin
        mac_job_counter |= {64{mac_entry_vector[entry]}} & counter[entry];
        mac_job_length |= {2'b00, {30{mac_entry_vector[entry]}} & address[entry]};
      end
      // A re-sign entry past its check signs with the group's new base.
      if (|(mac_entry_vector & is_resign & writing))
        mac_job_counter = resign_base;
      mac_job_flags = {31'd0, |(mac_entry_vector & (is_fill | is_evict))};
      mac_job_id = 8'(to_index(mac_entry_vector));
      if (select_choice)
        mac_job_data = mac_port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_source <= '0;
      tail_from_port <= 1'b0;
    end else begin
      tail_source <= '0;
      tail_from_port <= 1'b0;
      if (mac_accept) begin
        if (select_buffer_job)
          tail_source <= TAIL_BUFFER;
        else if (select_choice)
          tail_source <= TAIL_PORT;
        else
          tail_source <= TAIL_INPUT;
        tail_from_port <= select_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_low_select <= '0;
      mac_high_select <= '0;
    end else begin
      mac_low_select <= (mac_accept && select_choice) ? '0 : choice_next;
      mac_high_select <= (mac_accept && select_choice) ? choice : '0;
    end
  end

  always_comb begin
    case (tail_source)
      TAIL_BUFFER: mac_job_tail = job_buffer_data[511:256];
      TAIL_PORT:   mac_job_tail = mac_port_data;
      default:     mac_job_tail = in_data;
    endcase
  end

  assign job_taken = mac_accept & (select_buffer_job | select_direct_job);
  assign job_direct = mac_accept & select_direct_job;

  // Next buffered candidate, chosen a cycle ahead so the port select comes from registers. An
  // entry leaves mac_want only by being started, so the entry started in the cycle the choice
  // was made is the only one that can be stale.
  vector_t meta_candidates;

  always_ff @(posedge clk) begin
    if (!rst_n)
      accepted_last <= '0;
    else
      accepted_last <= accept_vector;
  end

  assign meta_candidates = mac_want & (is_fill | is_evict);
  assign choice_next = (|meta_candidates) ? oldest(meta_candidates, at_or_after_head) : oldest(mac_want, at_or_after_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice <= '0;
      choice_meta <= 1'b0;
    end else begin
      choice_valid <= |mac_want;
      choice_meta <= |meta_candidates;
      choice <= choice_next;
    end
  end

  // MAC RESULTS
  logic    source_is_job;
  logic    source_valid;
  logic    done_for_entry;
  index_t  done_entry;
  logic    done_mismatch;
  logic [27:0] done_expected;

  // Three slots, the staging register and a result in the done register can all be pending.
  mie_slice_fifo #(
    .WIDTH (1),
    .DEPTH (6)
  ) u_mac_sources (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (mac_accept),
    .push_data (select_buffer_job | select_direct_job),
    .pop       (mac_done_valid),
    .valid     (source_valid),
    .data      (source_is_job)
  );

  assign done_for_entry = mac_done_valid & source_valid & !source_is_job;
  assign done_entry = mac_done_id[INDEX_BITS-1:0];

  always_comb begin
    done_expected = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      done_expected |= {28{done_entry == index_t'(entry)}} & mac[entry];
    end
  end

  assign done_mismatch = done_expected != mac_done_mac;

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_result_valid <= 1'b0;
    else
      job_result_valid <= mac_done_valid & source_valid & source_is_job;
  end

  always_ff @(posedge clk) begin
    if (mac_done_valid) begin
      job_result_id <= mac_done_id;
      job_result_mac <= mac_done_mac;
    end
  end

  // DOWNSTREAM SENDER
  // After a clk_mc reset every line not acknowledged is sent again, except the line on the
  // bus, which the top takes as the first line after the reset.
  logic    restart_apply;
  logic    can_start;
  logic    start_read;
  logic    start_write;
  logic    start_any;
  vector_t start_vector;
  logic    ack_valid;
  logic [INDEX_BITS:0] ack_data;
  logic    ack_pop;
  logic    ack_write;
  index_t  ack_entry;
  index_t  dn_choice_index;
  logic    dn_advance;

  assign restart_apply = mc_restart;
  // An entry leaves dn_want only by starting, and dn_valid holds off the next start until the
  // choice has been made again.
  assign dn_choice_index = to_index(dn_choice);
  assign can_start = !dn_valid & dn_choice_live & !mc_restart;
  assign start_write_wanted = can_start & dn_choice_write;
  assign start_read = can_start & !dn_choice_write;
  assign start_write = port_for_start;
  assign start_any = start_read | start_write;
  assign start_vector = dn_choice & {CB_DEPTH{start_any}};
  assign burst_needs_port = dn_valid & dn_write & (dn_quarter != 2'd3);
  assign dn_advance = dn_valid & dn_ready & !dn_last;

  // The write phase of the choice is registered with it. An entry waiting to start has no line
  // to check, so its write phase cannot change in the cycle it is chosen.
  assign dn_choice_next = oldest(dn_want, at_or_after_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_choice <= '0;
      dn_choice_live <= 1'b0;
      dn_choice_write <= 1'b0;
    end else begin
      dn_choice <= dn_choice_next;
      dn_choice_live <= |dn_want;
      dn_choice_write <= |(dn_choice_next & write_phase);
    end
  end

  logic [29:0] choice_address;
  logic [27:0] choice_mac;
  logic [7:0]  choice_up_tag;

  // Unprotected writes carry a MAC of zero.
  always_comb begin
    choice_address = '0;
    choice_mac = '0;
    choice_up_tag = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      choice_address |= {30{dn_choice[entry]}} & address[entry];
      choice_mac |= {28{dn_choice[entry] & (protected_line[entry] | !is_write[entry])}} & mac[entry];
      choice_up_tag |= {8{dn_choice[entry]}} & up_tag[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_write <= 1'b0;
      dn_last <= 1'b0;
      dn_forward <= 1'b0;
    end else begin
      if (start_any)
        dn_valid <= 1'b1;
      else if (dn_valid && dn_ready && dn_last)
        dn_valid <= 1'b0;
      if (start_any) begin
        dn_write <= start_write;
        dn_last <= start_read;
        dn_forward <= |(dn_choice & is_read);
      end else if (dn_advance) begin
        dn_last <= next_quarter == 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_any) begin
      dn_entry <= dn_choice_index;
      dn_entry_vector <= dn_choice;
      dn_quarter <= 2'd0;
      dn_tag <= {1'b0, slice_id, 5'(dn_choice_index)};
      dn_data <= start_write ? dn_port_data[127:0] : '0;
      dn_addr <= choice_address;
      dn_mac <= start_write ? choice_mac : '0;
      dn_up_tag <= choice_up_tag;
    end else if (dn_advance) begin
      dn_quarter <= next_quarter;
      dn_data <= next_quarter[0] ? dn_port_data[255:128] : dn_port_data[127:0];
    end
  end

  assign ack_pop = dn_accept & ack_valid & !restart_apply;
  assign ack_write = ack_data[INDEX_BITS];
  assign ack_entry = ack_data[INDEX_BITS-1:0];

  mie_slice_fifo #(
    .WIDTH (INDEX_BITS + 1),
    .DEPTH (ACK_DEPTH)
  ) u_acks (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart_apply),
    .push      (start_any | (restart_apply & dn_valid)),
    .push_data (start_any ? {start_write, dn_choice_index} : {dn_write, dn_entry}),
    .pop       (ack_pop),
    .valid     (ack_valid),
    .data      (ack_data)
  );

  // NODE SENDER
  vector_t node_choice;
  logic    node_choice_live;
  logic    node_load;
  vector_t node_load_vector;
  logic    node_load_finish;

  assign node_choice_live = |(node_choice & node_want);
  assign node_load = !node_valid & node_choice_live;
  assign node_load_vector = node_choice & {CB_DEPTH{node_load}};
  assign node_load_finish = |(node_choice & node_finish);

  logic [19:0] node_choice_index;

  always_comb begin
    logic [29:0] chosen;
    chosen = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      chosen |= {30{node_choice[entry]}} & address[entry];
    end
    node_choice_index = chosen[21:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      node_choice <= '0;
    else
      node_choice <= oldest(node_want, at_or_after_head);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_op <= NODE_GET;
    end else begin
      if (node_load)
        node_valid <= 1'b1;
      else if (node_ready)
        node_valid <= 1'b0;
      if (node_load && node_load_finish)
        node_op <= NODE_DONE;
      else if (node_load && |(node_choice & is_evict))
        node_op <= NODE_INC;
      else if (node_load)
        node_op <= NODE_GET;
    end
  end

  always_ff @(posedge clk) begin
    if (node_load) begin
      node_tag <= 8'(to_index(node_choice));
      node_index <= node_choice_index;
    end
  end

  // FILL INSTALL
  vector_t install_candidates;

  assign install_candidates = live & is_fill & parent_known & ~parent_failed & ~installed & ~fill_failed & (data_full | unchecked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_pending <= 1'b0;
      install_entry_vector <= '0;
    end else if (install_pending) begin
      if (install_done)
        install_pending <= 1'b0;
    end else if (|install_candidates) begin
      install_pending <= 1'b1;
      install_entry_index <= to_index(first_one(install_candidates));
      install_entry_vector <= first_one(install_candidates);
    end
  end

  assign install_request = install_pending;

  always_comb begin
    install_slot = '0;
    install_zero = 1'b0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      install_slot |= {7{install_entry_index == index_t'(entry)}} & slot[entry];
      install_zero |= (install_entry_index == index_t'(entry)) & unchecked[entry];
    end
  end

  // FILL FAILURE REPORT
  vector_t report_candidates;
  vector_t report_vector;

  assign report_candidates = live & fill_failed & ~fail_reported;
  assign report_vector = first_one(report_candidates) & {CB_DEPTH{fill_failed_ready & !fill_failed_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_failed_valid <= 1'b0;
    else
      fill_failed_valid <= |report_vector;
  end

  logic [6:0] report_slot;

  always_comb begin
    report_slot = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      report_slot |= {7{report_vector[entry]}} & slot[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (|report_vector)
      fill_failed_slot <= report_slot;
  end

  // QUERIES
  vector_t match;
  vector_t forward_vector;
  vector_t slot_match;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      match[entry] <= live[entry] && address[entry] == query_address;
    end
  end

  always_comb begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      slot_match[entry] = has_slot[entry] && slot[entry] == query_slot;
    end
  end

  assign forward_vector = match & live & is_write & protected_line & ~tree_poisoned & ~superseded;

  logic [7:0] forward_value;

  always_comb begin
    forward_value = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      forward_value |= {8{forward_vector[entry]}} & 8'(counter[entry]);
    end
  end

  always_ff @(posedge clk) begin
    forward_valid <= |forward_vector;
    forward_low <= forward_value;
  end

  // The entry allocated this cycle counts already, so a slot is never unpinned for a cycle
  // between the counter stage letting go of it and the entry showing here.
  logic alloc_has_slot;

  assign alloc_has_slot = allocate && (alloc_protected || alloc_kind == KIND_FILL || alloc_kind == KIND_RESIGN) && alloc_kind != KIND_EVICT;

  always_ff @(posedge clk) begin
    slot_fill_pending <= |(slot_match & live & is_fill & ~installed & ~fill_failed) || (allocate && alloc_kind == KIND_FILL && alloc_slot == query_slot);
    slot_fill_failed <= |(slot_match & live & fill_failed);
    slot_fill_unverified <= |(slot_match & live & is_fill & (~checked | fill_failed)) || (allocate && alloc_kind == KIND_FILL && alloc_slot == query_slot);
    slot_in_use <= |(slot_match & has_slot) || (alloc_has_slot && alloc_slot == query_slot);
    resign_live <= |(live & is_resign) || (allocate && alloc_kind == KIND_RESIGN);
    for (int way = 0; way < 4; way++) begin
      pinned_ways[way] <= alloc_has_slot && alloc_slot == {pin_set, 2'(way)};
      for (int entry = 0; entry < CB_DEPTH; entry++) begin
        if (has_slot[entry] && slot[entry] == {pin_set, 2'(way)})
          pinned_ways[way] <= 1'b1;
      end
    end
  end

  // RETIRE
  logic       head_live;
  logic       head_ready;
  logic       head_needs_response;
  logic       head_needs_commit;
  logic       retire;
  logic       rsp_space;
  logic [1:0] head_status;
  logic [1:0] head_kind_code;
  index_t     head_index;

  logic [29:0] head_address;

  assign head_index = head;
  assign head_live = live[head_index];
  assign head_address = address[head_index];

  always_comb begin
    head_ready = 1'b0;
    case (kind[head_index])
      KIND_READ:   head_ready = checked[head_index];
      KIND_WRITE:  head_ready = data_full[head_index] & (tree_poisoned[head_index] | dn_done[head_index]);
      KIND_FILL:   head_ready = checked[head_index] & (done_sent[head_index] | parent_failed[head_index])
                              & (fill_failed[head_index] ? fail_reported[head_index] : installed[head_index]);
      KIND_EVICT:  head_ready = parent_failed[head_index] | (dn_done[head_index] & done_sent[head_index]);
      KIND_RESIGN: head_ready = (writing[head_index] & dn_done[head_index]) | (checked[head_index] & mac_failed[head_index]);
      default:     head_ready = 1'b0;
    endcase
  end

  assign head_needs_response = is_read[head_index] | is_write[head_index];
  assign head_needs_commit = is_write[head_index] & protected_line[head_index] & !tree_poisoned[head_index];

  // The commit request is formed per entry and then selected by the one-hot head, so the SRAM
  // port of the leaf cache does not wait for the head decode.
  vector_t commit_ready;

  // An entry whose compression is still running must not retire, or the result is taken as its
  // next occupant's. A write poisoned by a failed fill while it is being signed waits for it.
  logic head_mac_idle;

  assign head_mac_idle = !(|(head_vector & (mac_busy | accept_vector)));
  assign commit_ready = live & is_write & protected_line & ~tree_poisoned & data_full & dn_done & ~mac_busy;
  assign commit_request = (|(commit_ready & head_vector)) & rsp_space;

  always_comb begin
    commit_slot = '0;
    commit_index = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      commit_slot |= {7{head_vector[entry]}} & slot[entry];
      commit_index |= {6{head_vector[entry]}} & address[entry][7:2];
    end
  end

  assign retire = head_live & head_ready & head_mac_idle & (!head_needs_response | rsp_space) & (!head_needs_commit | commit_grant);

  always_comb begin
    head_kind_code = is_read[head_index] ? 2'd1 : 2'd2;
    head_status = STATUS_OK;
    if (is_read[head_index] && (mac_failed[head_index] || tree_poisoned[head_index]))
      head_status = STATUS_POISON;
    if (is_write[head_index] && tree_poisoned[head_index])
      head_status = STATUS_ERROR;
  end

  mie_slice_queue #(
    .WIDTH (12),
    .DEPTH (2)
  ) u_responses (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (retire & head_needs_response),
    .push_data ({head_kind_code, up_tag[head_index], head_status}),
    .ready     (rsp_ready),
    .valid     (rsp_valid),
    .data      ({rsp_kind, rsp_tag, rsp_status}),
    .space     (rsp_space)
  );

  always_comb begin
    event_push = 1'b0;
    event_push_kind = EVENT_MAC_FAIL;
    event_push_addr = head_address;
    if (retire && mac_failed[head_index]) begin
      if (is_read[head_index] && !tree_poisoned[head_index])
        event_push = 1'b1;
      if (is_resign[head_index])
        event_push = 1'b1;
      if (is_fill[head_index]) begin
        event_push = 1'b1;
        event_push_kind = EVENT_TREE_FAIL;
      end
    end
  end

  // ALLOCATION
  vector_t retire_vector;
  vector_t link_vector;
  logic    link_kind;
  logic    link_failed;

  // A NODE answer writes a counter through the same port as an allocation, which then waits a cycle.
  logic [63:0] counter_value;

  assign counter_value = node_answer ? in_aux : alloc_counter;
  assign alloc_ready = (count < (INDEX_BITS+1)'(CB_DEPTH)) & !copy_active & !node_answer;
  assign allocate = alloc_valid & alloc_ready;
  assign free_entries = 5'((INDEX_BITS+1)'(CB_DEPTH) - count);
  assign retire_vector = head_vector & {CB_DEPTH{retire}};
  assign link_kind = (alloc_kind == KIND_READ || alloc_kind == KIND_WRITE) && alloc_protected;
  assign link_failed = |(link_vector & fill_failed);

  always_comb begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      link_vector[entry] = live[entry] && is_fill[entry] && slot[entry] == alloc_slot && (!checked[entry] || fill_failed[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_vector <= vector_t'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (allocate)
        tail <= advance(tail);
      if (retire) begin
        head <= advance(head);
        head_vector <= {head_vector[CB_DEPTH-2:0], head_vector[CB_DEPTH-1]};
      end
      count <= count + (INDEX_BITS+1)'(allocate) - (INDEX_BITS+1)'(retire);
    end
  end

  // LINE COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_half <= 1'b0;
    end else if (allocate && alloc_copy != 2'd0) begin
      copy_active <= 1'b1;
      copy_half <= 1'b0;
    end else if (copy_write) begin
      copy_half <= !copy_half;
      if (copy_half)
        copy_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && alloc_copy != 2'd0) begin
      copy_entry <= tail;
      copy_from_leaf <= alloc_copy == COPY_LEAF;
      copy_slot <= alloc_copy_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_request_done <= 1'b0;
      copy_leaf_done <= 1'b0;
    end else begin
      copy_request_done <= copy_write & copy_half & !copy_from_leaf;
      copy_leaf_done <= copy_write & copy_half & copy_from_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write && copy_half)
      copy_request_slot <= copy_slot;
  end

  // ENTRY UPDATES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      if (!rst_n) begin
        live[entry] <= 1'b0;
      end else if (allocate && tail == index_t'(entry)) begin
        live[entry] <= 1'b1;
        kind[entry] <= alloc_kind;
        protected_line[entry] <= alloc_protected;
        address[entry] <= alloc_address;
        up_tag[entry] <= alloc_up_tag;
        slot[entry] <= alloc_slot;
        counter[entry] <= counter_value;
        unchecked[entry] <= alloc_unchecked;
        signed_line[entry] <= 1'b0;
        fill_link[entry] <= link_kind && (|link_vector);
        fill_vector[entry] <= first_one(link_vector);
        // A fill that has already failed can retire on this edge and take the link with it.
        tree_poisoned[entry] <= alloc_poisoned || (link_kind && link_failed);
        mac_failed[entry] <= 1'b0;
        superseded[entry] <= 1'b0;
        low_present[entry] <= 1'b0;
        high_present[entry] <= 1'b0;
        mac_busy[entry] <= 1'b0;
        checked[entry] <= 1'b0;
        node_asked[entry] <= 1'b0;
        parent_known[entry] <= 1'b0;
        parent_failed[entry] <= 1'b0;
        done_sent[entry] <= 1'b0;
        dn_sent[entry] <= 1'b0;
        dn_done[entry] <= 1'b0;
        writing[entry] <= 1'b0;
        installed[entry] <= 1'b0;
        fail_reported[entry] <= 1'b0;
        dependency[entry] <= match & live & ~retire_vector;
      end else begin
        // line data
        if (data_vector[entry]) begin
          if (first_beat)
            low_present[entry] <= 1'b1;
          else
            high_present[entry] <= 1'b1;
          if (in_last)
            mac[entry] <= in_aux[27:0];
        end
        if (copy_write && copy_entry == index_t'(entry)) begin
          if (copy_half)
            high_present[entry] <= 1'b1;
          else
            low_present[entry] <= 1'b1;
        end

        // parent counter
        if (node_answer && node_entry == index_t'(entry)) begin
          parent_known[entry] <= 1'b1;
          counter[entry] <= counter_value;
          if (node_failure) begin
            parent_failed[entry] <= 1'b1;
            checked[entry] <= 1'b1;
          end else if (in_aux == 64'd0 && is_fill[entry]) begin
            unchecked[entry] <= 1'b1;
          end
        end

        // compression
        if (accept_vector[entry])
          mac_busy[entry] <= 1'b1;
        if (done_for_entry && done_entry == index_t'(entry)) begin
          mac_busy[entry] <= 1'b0;
          if (write_phase[entry]) begin
            mac[entry] <= mac_done_mac;
            signed_line[entry] <= 1'b1;
          end else begin
            checked[entry] <= 1'b1;
            mac_failed[entry] <= done_mismatch;
            if (is_resign[entry] && !done_mismatch) begin
              writing[entry] <= 1'b1;
              dn_sent[entry] <= 1'b0;
            end
          end
        end
        if (auto_check[entry]) begin
          checked[entry] <= 1'b1;
          if (is_resign[entry]) begin
            writing[entry] <= 1'b1;
            dn_sent[entry] <= 1'b0;
          end
        end

        // fill outcome
        if (fill_link[entry]) begin
          if (|(fill_vector[entry] & (~live | ~is_fill | checked)))
            fill_link[entry] <= 1'b0;
          if (|(fill_vector[entry] & live & fill_failed))
            tree_poisoned[entry] <= 1'b1;
        end
        if (install_done && install_entry_index == index_t'(entry))
          installed[entry] <= 1'b1;
        if (report_vector[entry])
          fail_reported[entry] <= 1'b1;

        // downstream
        if (start_vector[entry])
          dn_sent[entry] <= 1'b1;
        if (ack_pop && ack_write && ack_entry == index_t'(entry))
          dn_done[entry] <= 1'b1;
        if (restart_apply && dn_sent[entry] && !(dn_valid && dn_entry == index_t'(entry))) begin
          if (write_phase[entry] ? !dn_done[entry] : !low_present[entry])
            dn_sent[entry] <= 1'b0;
        end

        // node requests
        if (node_load_vector[entry]) begin
          if (node_finish[entry])
            done_sent[entry] <= 1'b1;
          else
            node_asked[entry] <= 1'b1;
        end

        // younger write to the same line
        if (allocate && alloc_kind == KIND_WRITE && alloc_protected && match[entry] && is_write[entry])
          superseded[entry] <= 1'b1;

        if (retire && head == index_t'(entry))
          live[entry] <= 1'b0;
        if (retire)
          dependency[entry] <= dependency[entry] & ~head_vector;
      end
    end
  end

  assign empty = (count == '0) & !copy_active & !dn_valid & !node_valid & !rsp_valid & !install_pending;

endmodule
