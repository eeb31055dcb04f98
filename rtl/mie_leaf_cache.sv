// Leaf-counter cache with its tag and counter lookups, rebase and re-sign over three SRAMs.
module mie_leaf_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,

  // CONFIGURATION
  input  logic         key_loaded,
  input  logic [1:0]   range_region,
  input  logic [28:0]  range_size,
  input  logic [6:0]   tree_base,
  input  logic         reinit,
  output logic         init_done,

  // REQUESTS
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [7:0]   request_tag,
  input  logic [29:0]  request_addr,
  input  logic         request_slot,         // request buffer place holding the data
  output logic         request_take,

  // ALLOCATION
  output logic         alloc_valid,
  output logic [2:0]   alloc_kind,
  output logic [29:0]  alloc_address,
  output logic [7:0]   alloc_up_tag,
  output logic [6:0]   alloc_slot,
  output logic [63:0]  alloc_counter,
  output logic         alloc_protected,
  output logic         alloc_unchecked,
  output logic         alloc_poisoned,
  output logic [1:0]   alloc_copy,
  output logic         alloc_copy_slot,
  input  logic         alloc_ready,
  input  logic [4:0]   free_entries,
  input  logic         copy_half,
  output logic [255:0] leaf_half_data,
  input  logic         copy_leaf_done,

  // COMMIT BUFFER QUERIES
  output logic [29:0]  query_address,
  input  logic         forward_valid,
  input  logic [7:0]   forward_low,
  output logic [6:0]   query_slot,
  input  logic         slot_fill_pending,
  input  logic         slot_fill_failed,
  input  logic         slot_fill_unverified,
  input  logic         slot_in_use,
  output logic [4:0]   pin_set,
  input  logic [3:0]   pinned_ways,
  input  logic         resign_live,
  input  logic         fill_failed_valid,
  input  logic [6:0]   fill_failed_slot,
  output logic         fill_failed_ready,
  output logic [63:0]  resign_base,

  // COMMIT AND INSTALL
  input  logic         commit_request,
  input  logic [6:0]   commit_slot,
  input  logic [5:0]   commit_index,
  output logic         commit_grant,
  input  logic         install_request,
  input  logic [6:0]   install_slot,
  input  logic         install_zero,
  output logic         install_port_request,
  output logic         install_port_half,
  input  logic         install_port_grant,
  input  logic [255:0] install_data,
  output logic         install_done,

  // EVENTS
  output logic         rebase_event_valid,
  output logic [29:0]  rebase_event_addr,
  input  logic         rebase_event_taken,
  output logic         busy
);

  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_EVICT = 3'd3;
  localparam logic [2:0] KIND_RESIGN = 3'd4;

  localparam logic [1:0] COPY_NONE = 2'd0;
  localparam logic [1:0] COPY_REQUEST = 2'd1;
  localparam logic [1:0] COPY_LEAF = 2'd2;

  function automatic logic in_range(input logic [29:0] address);
    return (address[29:28] == range_region) && ({1'b0, address[27:0]} < range_size);
  endfunction

  // COUNTER STAGE STATE SEEN BY OTHER STEPS
  typedef enum logic [4:0] {
    COUNTER_IDLE,
    COUNTER_FILL_WAIT,
    COUNTER_PORT,
    COUNTER_LOOKUP,
    COUNTER_EXTRACT,
    COUNTER_DIFF,
    COUNTER_ADD,
    COUNTER_ALLOC,
    COUNTER_SCAN,
    COUNTER_SCAN_END,
    COUNTER_SCAN_DECIDE,
    COUNTER_REBASE,
    COUNTER_REBASE_BASE,
    COUNTER_WRITEBACK,
    COUNTER_DRAIN,
    COUNTER_RESIGN_BASE,
    COUNTER_RESIGN_WAIT,
    COUNTER_RESIGN_LOOKUP,
    COUNTER_RESIGN_EXTRACT,
    COUNTER_RESIGN_ADD,
    COUNTER_RESIGN_ALLOC,
    COUNTER_RESIGN_FINAL,
    COUNTER_FINAL_WRITEBACK
  } counter_state_t;

  counter_state_t counter_state;

  logic       c_active;
  logic [6:0] c_slot;
  logic       c_protected;

  // TAG WORD FIELDS
  localparam int TAG_VALID = 15;
  localparam int TAG_DIRTY = 16;
  localparam int TAG_AGE = 17;

  // SRAMS
  logic         tag_enable;
  logic         tag_write;
  logic [6:0]   tag_address;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_address;
  logic [255:0] data_wdata;
  logic [255:0] data_rdata;

  mie_sram_128x64 u_tags (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_address),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  mie_sram_256x128 u_data_low (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_address),
    .wdata  (data_wdata[127:0]),
    .rdata  (data_rdata[127:0])
  );

  mie_sram_256x128 u_data_high (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_address),
    .wdata  (data_wdata[255:128]),
    .rdata  (data_rdata[255:128])
  );

  // LEAF LINE REGISTER
  logic [1:0]   line_load;
  logic         line_base_write;
  logic [63:0]  line_base_value;
  logic         line_deltas_clear;
  logic         line_delta_write;
  logic [5:0]   line_delta_write_index;
  logic [6:0]   line_delta_write_value;
  logic [5:0]   line_delta_read_index;
  logic [6:0]   line_delta;
  logic [63:0]  line_base;
  logic [511:0] line;

  mie_leaf_line u_line (
    .clk               (clk),
    .scan_en           (scan_en),
    .load_half         (line_load),
    .load_data         (data_rdata),
    .base_write        (line_base_write),
    .base_value        (line_base_value),
    .deltas_clear      (line_deltas_clear),
    .delta_write       (line_delta_write),
    .delta_write_index (line_delta_write_index),
    .delta_write_value (line_delta_write_value),
    .delta_read_index  (line_delta_read_index),
    .delta_read_value  (line_delta),
    .base              (line_base),
    .line              (line)
  );

  assign leaf_half_data = copy_half ? line[511:256] : line[255:0];

  // COUNTER ADDER
  logic [7:0]  adder_small;
  logic [63:0] adder_sum;

  mie_add_prefix #(
    .WIDTH (64)
  ) u_adder (
    .x   (line_base),
    .y   ({56'd0, adder_small}),
    .sum (adder_sum)
  );

  // ALLOCATION PORT
  // One unit owns the port at a time and is granted it only when enough entries are free,
  // so an owner that holds the leaf line register never waits for a retire.
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_TAG,
    OWNER_COUNTER
  } owner_t;

  owner_t owner;
  logic   tag_port_request;
  logic   tag_port_needs_two;
  logic   counter_port_request;
  logic   grant_tag;
  logic   grant_counter;
  logic   release_tag_port;
  logic   release_counter_port;
  logic   alloc_armed;
  logic   fields_write;             // fields changed in the last cycle
  logic   allocated;
  logic   allocated_last;

  assign grant_counter = (owner == OWNER_NONE) & counter_port_request & (free_entries != 5'd0);
  assign grant_tag = (owner == OWNER_NONE) & !counter_port_request & tag_port_request
                   & (free_entries >= (tag_port_needs_two ? 5'd2 : 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      owner <= OWNER_NONE;
    else if (grant_counter)
      owner <= OWNER_COUNTER;
    else if (grant_tag)
      owner <= OWNER_TAG;
    else if (release_tag_port || release_counter_port)
      owner <= OWNER_NONE;
  end

  // The commit buffer registers its match vector from query_address, so an allocation waits
  // one cycle after its address changes and one cycle after the previous allocation.
  assign alloc_valid = alloc_armed & !fields_write & !allocated_last;
  assign allocated = alloc_valid & alloc_ready;
  assign query_address = alloc_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      allocated_last <= 1'b0;
    else
      allocated_last <= allocated;
  end

  // DATA SRAM ENGINE
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_READ_HIGH,
    ENGINE_CAPTURE,
    ENGINE_EXTRACT,
    ENGINE_UPDATE,
    ENGINE_WRITE_LOW,
    ENGINE_WRITE_HIGH,
    ENGINE_HOLD
  } engine_t;

  typedef enum logic [1:0] {
    USER_COMMIT,
    USER_TAG,
    USER_COUNTER
  } user_t;

  engine_t    engine;
  user_t      engine_user;
  logic [6:0] engine_slot;
  logic [5:0] engine_index;
  logic [6:0] engine_delta;
  logic       tag_engine_request;
  logic [6:0] tag_engine_slot;
  logic       counter_engine_request;
  logic       counter_writeback;
  logic       release_tag_engine;
  logic       release_counter_engine;
  logic       held_by_tag;
  logic       held_by_counter;
  logic       engine_port_busy;
  logic       install_claim;        // install reads the commit buffer or writes the SRAMs

  logic       engine_start;
  logic [6:0] engine_start_slot;

  // An operation reads its first row in the cycle it is granted.
  // A fill install has the port first, so its request depends on registers only.
  assign commit_grant = (engine == ENGINE_IDLE) & commit_request & !install_claim;
  assign engine_start = (engine == ENGINE_IDLE) & (commit_request | counter_engine_request | tag_engine_request) & !install_claim;
  assign engine_start_slot = commit_request ? commit_slot : (counter_engine_request ? c_slot : tag_engine_slot);
  assign held_by_tag = (engine == ENGINE_HOLD) & (engine_user == USER_TAG);
  assign held_by_counter = (engine == ENGINE_HOLD) & (engine_user == USER_COUNTER);
  assign engine_port_busy = (engine == ENGINE_READ_HIGH) | (engine == ENGINE_WRITE_LOW) | (engine == ENGINE_WRITE_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (engine_start)
            engine <= ENGINE_READ_HIGH;
          if (commit_request)
            engine_user <= USER_COMMIT;
          else if (counter_engine_request)
            engine_user <= USER_COUNTER;
          else
            engine_user <= USER_TAG;
          engine_slot <= engine_start_slot;
          engine_index <= commit_index;
        end
        ENGINE_READ_HIGH: engine <= ENGINE_CAPTURE;
        ENGINE_CAPTURE: begin
          if (engine_user == USER_COMMIT)
            engine <= ENGINE_EXTRACT;
          else
            engine <= ENGINE_HOLD;
        end
        ENGINE_EXTRACT: engine <= ENGINE_UPDATE;
        ENGINE_UPDATE: engine <= ENGINE_WRITE_LOW;
        ENGINE_WRITE_LOW: engine <= ENGINE_WRITE_HIGH;
        ENGINE_WRITE_HIGH: begin
          if (engine_user == USER_COMMIT)
            engine <= ENGINE_IDLE;
          else
            engine <= ENGINE_HOLD;
        end
        ENGINE_HOLD: begin
          if (held_by_counter && counter_writeback)
            engine <= ENGINE_WRITE_LOW;
          else if ((held_by_tag && release_tag_engine) || (held_by_counter && release_counter_engine))
            engine <= ENGINE_IDLE;
        end
        default: engine <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_EXTRACT)
      engine_delta <= line_delta;
  end

  // FILL INSTALL
  typedef enum logic [1:0] {
    INSTALL_IDLE,
    INSTALL_LOW,
    INSTALL_HIGH,
    INSTALL_DONE
  } install_t;

  install_t     install;
  logic [6:0]   install_row_slot;
  logic         install_from_zero;
  logic         install_active;
  logic         install_loaded;       // install_buffer holds the half to write
  logic [255:0] install_buffer;
  logic         install_write;
  logic         install_half;

  // A half is read from the commit buffer into install_buffer and written to the SRAMs in a later
  // cycle, so the wide read port does not reach the SRAM inputs. The low half is read while the
  // SRAM port is still busy, and the high half is read while the low half is written.
  assign install_active = (install == INSTALL_LOW) | (install == INSTALL_HIGH);
  assign install_half = install == INSTALL_HIGH;
  assign install_write = install_active & !engine_port_busy & (install_from_zero | install_loaded);
  assign install_port_request = install_active & !install_from_zero & (install_loaded ? (install_write & !install_half) : 1'b1);
  assign install_port_half = install_half | install_loaded;
  assign install_claim = install_port_request | install_write;
  assign install_done = install == INSTALL_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      install_loaded <= 1'b0;
    else
      install_loaded <= install_port_grant | (install_loaded & !install_write);
  end

  always_ff @(posedge clk) begin
    if (install_port_grant)
      install_buffer <= install_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install <= INSTALL_IDLE;
    end else begin
      case (install)
        INSTALL_IDLE: begin
          if (install_request) begin
            install <= INSTALL_LOW;
            install_row_slot <= install_slot;
            install_from_zero <= install_zero;
          end
        end
        INSTALL_LOW:  if (install_write) install <= INSTALL_HIGH;
        INSTALL_HIGH: if (install_write) install <= INSTALL_DONE;
        default:      install <= INSTALL_IDLE;
      endcase
    end
  end

  // DATA SRAM PORT
  always_comb begin
    data_enable = 1'b0;
    data_write = 1'b0;
    data_address = {engine_slot, 1'b0};
    data_wdata = line[255:0];
    case (engine)
      ENGINE_IDLE: begin
        data_enable = engine_start;
        data_address = {engine_start_slot, 1'b0};
        if (!engine_start && install_write) begin
          data_enable = 1'b1;
          data_write = 1'b1;
          data_address = {install_row_slot, install_half};
          data_wdata = install_from_zero ? '0 : install_buffer;
        end
      end
      ENGINE_READ_HIGH: begin
        data_enable = 1'b1;
        data_address = {engine_slot, 1'b1};
      end
      ENGINE_WRITE_LOW: begin
        data_enable = 1'b1;
        data_write = 1'b1;
      end
      ENGINE_WRITE_HIGH: begin
        data_enable = 1'b1;
        data_write = 1'b1;
        data_address = {engine_slot, 1'b1};
        data_wdata = line[511:256];
      end
      default: begin
        if (install_write) begin
          data_enable = 1'b1;
          data_write = 1'b1;
          data_address = {install_row_slot, install_half};
          data_wdata = install_from_zero ? '0 : install_buffer;
        end
      end
    endcase
  end

  // TAG STAGE
  typedef enum logic [3:0] {
    TAG_INIT,
    TAG_IDLE,
    TAG_INVALIDATE,
    TAG_READ,
    TAG_LAST,
    TAG_DECIDE,
    TAG_PORT,
    TAG_EVICT_READ,
    TAG_EVICT_ALLOC,
    TAG_EVICT_COPY,
    TAG_FILL_FIELDS,
    TAG_FILL_ALLOC,
    TAG_WRITE,
    TAG_HOLD
  } tag_state_t;

  tag_state_t      tag_state;
  logic [6:0]      init_index;
  logic [29:0]     t_addr;
  logic            t_write;
  logic [7:0]      t_up_tag;
  logic            t_request_slot;
  logic            t_protected;
  logic            t_poison;
  logic [1:0]      t_way;
  logic            t_capture;
  logic            t_hold_settled;       // held a cycle with the counter stage idle
  logic [1:0]      t_capture_way;
  logic [3:0][14:0] t_tag;
  logic [3:0]      t_valid;
  logic [3:0]      t_dirty;
  logic [3:0][1:0] t_age;
  logic [6:0]      t_slot;
  logic [14:0]     t_victim_tag;
  logic            t_evict;
  logic            t_hit;
  logic [3:0]      t_write_mask;
  logic [3:0][63:0] t_new_word;
  logic            invalidate_pending;
  logic [6:0]      invalidate_slot;
  logic            invalidate_waiting;    // invalidation written while a request waits
  logic [1:0]      t_write_way;           // word written this cycle
  logic [6:0]      t_write_way_slot;
  logic            c_take;
  logic            request_protected;

  logic [4:0]  t_set;
  logic [14:0] t_line_tag;

  assign t_set = t_addr[12:8];
  assign t_line_tag = t_addr[27:13];
  assign pin_set = t_set;
  assign request_protected = key_loaded && in_range(request_addr);
  assign request_take = (tag_state == TAG_IDLE) & !invalidate_pending & request_valid & init_done;
  assign fill_failed_ready = !invalidate_pending;

  // Decision over the four captured ways
  logic [3:0] valid_now;
  logic [3:0] hit_vector;
  logic [3:0] way_pinned;
  logic [3:0] way_free;
  logic       decide_hit;
  logic       decide_victim;
  logic [1:0] decide_way;
  logic [1:0] decide_age;
  logic [3:0] decide_mask;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      valid_now[way] = t_valid[way] && !(invalidate_pending && invalidate_slot == {t_set, 2'(way)});
      hit_vector[way] = valid_now[way] && t_tag[way] == t_line_tag;
      way_pinned[way] = pinned_ways[way] || (c_active && c_protected && c_slot == {t_set, 2'(way)});
      way_free[way] = !way_pinned[way];
    end
  end

  always_comb begin
    decide_hit = |hit_vector;
    decide_victim = 1'b0;
    decide_way = '0;
    if (decide_hit) begin
      for (int way = 3; way >= 0; way--) begin
        if (hit_vector[way])
          decide_way = 2'(way);
      end
    end else begin
      for (int age = 0; age < 4; age++) begin
        for (int way = 3; way >= 0; way--) begin
          if (way_free[way] && valid_now[way] && t_age[way] == 2'(age)) begin
            decide_victim = 1'b1;
            decide_way = 2'(way);
          end
        end
      end
      for (int way = 3; way >= 0; way--) begin
        if (way_free[way] && !valid_now[way]) begin
          decide_victim = 1'b1;
          decide_way = 2'(way);
        end
      end
    end
    decide_age = t_age[decide_way];
    for (int way = 0; way < 4; way++) begin
      if (2'(way) == decide_way)
        decide_mask[way] = !decide_hit || t_age[way] != 2'd0 || (t_write && !t_dirty[way]);
      else
        decide_mask[way] = t_age[way] < decide_age;
    end
  end

  // A request that waits here can depend on a fill whose failure is reported only after this
  // invalidation, so the invalidation is written while the tag port is otherwise idle.
  always_comb begin
    case (tag_state)
      TAG_PORT, TAG_EVICT_READ, TAG_EVICT_ALLOC, TAG_EVICT_COPY, TAG_FILL_FIELDS, TAG_FILL_ALLOC, TAG_HOLD:
        invalidate_waiting = invalidate_pending && !fill_failed_valid;
      TAG_DECIDE:
        invalidate_waiting = invalidate_pending && !fill_failed_valid && !decide_hit && !decide_victim;
      default:
        invalidate_waiting = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_state <= TAG_INIT;
      init_index <= '0;
      init_done <= 1'b0;
      t_capture <= 1'b0;
      t_poison <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      t_capture <= (tag_state == TAG_READ) | (request_take & request_protected);
      t_hold_settled <= (tag_state == TAG_HOLD) & !c_take & (counter_state == COUNTER_IDLE);
      t_capture_way <= (tag_state == TAG_READ) ? t_way : 2'd0;

      if (fill_failed_valid) begin
        invalidate_pending <= 1'b1;
        invalidate_slot <= fill_failed_slot;
      end

      // The words still to be written must not make the invalidated line valid again.
      if (invalidate_waiting) begin
        invalidate_pending <= 1'b0;
        if (invalidate_slot[6:2] == t_set && invalidate_slot != t_slot) begin
          t_new_word[invalidate_slot[1:0]][TAG_VALID] <= 1'b0;
          t_new_word[invalidate_slot[1:0]][TAG_DIRTY] <= 1'b0;
        end
      end

      if (fill_failed_valid && (tag_state == TAG_WRITE || tag_state == TAG_HOLD) && t_slot == fill_failed_slot)
        t_poison <= 1'b1;

      // A request that decides its hit on the failed line in the cycle of the failure, or while its
      // invalidation waits, is poisoned too, since it takes that line's counter.
      if (tag_state == TAG_DECIDE && decide_hit
          && ((fill_failed_valid && {t_set, decide_way} == fill_failed_slot)
              || (invalidate_pending && {t_set, decide_way} == invalidate_slot)))
        t_poison <= 1'b1;

      if (reinit) begin
        tag_state <= TAG_INIT;
        init_index <= '0;
        init_done <= 1'b0;
      end else begin
        case (tag_state)
          TAG_INIT: begin
            init_index <= init_index + 7'd1;
            if (init_index == 7'd127) begin
              init_done <= 1'b1;
              tag_state <= TAG_IDLE;
            end
          end
          TAG_IDLE: begin
            if (invalidate_pending) begin
              tag_state <= TAG_INVALIDATE;
            end else if (request_take) begin
              t_addr <= request_addr;
              t_write <= request_write;
              t_up_tag <= request_tag;
              t_request_slot <= request_slot;
              t_protected <= request_protected;
              t_poison <= 1'b0;
              t_way <= 2'd1;
              if (request_protected)
                tag_state <= TAG_READ;
              else
                tag_state <= TAG_HOLD;
            end
          end
          TAG_INVALIDATE: begin
            if (!fill_failed_valid)
              invalidate_pending <= 1'b0;
            tag_state <= TAG_IDLE;
          end
          TAG_READ: begin
            t_way <= t_way + 2'd1;
            if (t_way == 2'd3)
              tag_state <= TAG_LAST;
          end
          TAG_LAST: begin
            tag_state <= TAG_DECIDE;
          end
          TAG_DECIDE: begin
            if (decide_hit || decide_victim) begin
              t_slot <= {t_set, decide_way};
              t_victim_tag <= t_tag[decide_way];
              t_evict <= !decide_hit && valid_now[decide_way] && t_dirty[decide_way];
              t_hit <= decide_hit;
              t_write_mask <= decide_mask;
              for (int way = 0; way < 4; way++) begin
                if (2'(way) == decide_way) begin
                  t_new_word[way] <= {45'd0, 2'd0, decide_hit ? (t_dirty[way] | t_write) : t_write, 1'b1, t_line_tag};
                end else begin
                  t_new_word[way] <= {45'd0, (t_age[way] < decide_age) ? t_age[way] + 2'd1 : t_age[way], t_dirty[way], t_valid[way], t_tag[way]};
                end
              end
              if (!decide_hit)
                tag_state <= TAG_PORT;
              else if (decide_mask == '0)
                tag_state <= TAG_HOLD;
              else
                tag_state <= TAG_WRITE;
            end
          end
          TAG_PORT: begin
            if (grant_tag)
              tag_state <= TAG_FILL_FIELDS;
            if (grant_tag && t_evict)
              tag_state <= TAG_EVICT_READ;
          end
          TAG_EVICT_READ: begin
            if (held_by_tag)
              tag_state <= TAG_EVICT_ALLOC;
          end
          TAG_EVICT_ALLOC: begin
            if (allocated)
              tag_state <= TAG_EVICT_COPY;
          end
          TAG_EVICT_COPY: begin
            if (copy_leaf_done)
              tag_state <= TAG_FILL_FIELDS;
          end
          TAG_FILL_FIELDS: begin
            tag_state <= TAG_FILL_ALLOC;
          end
          TAG_FILL_ALLOC: begin
            if (allocated)
              tag_state <= TAG_WRITE;
          end
          TAG_WRITE: begin
            for (int way = 3; way >= 0; way--) begin
              if (t_write_mask[way] && !(|(t_write_mask & ((4'd1 << way) - 4'd1))))
                t_write_mask[way] <= 1'b0;
            end
            if (t_write_mask == '0)
              tag_state <= TAG_HOLD;
            // Only a new line replaces the one being invalidated. A hit on the failed line keeps the
            // invalidation pending, or the line would stay valid.
            if (t_write_mask != '0 && invalidate_pending && t_write_way_slot == invalidate_slot && t_write_way_slot == t_slot && !t_hit)
              invalidate_pending <= 1'b0;
          end
          TAG_HOLD: begin
            if (c_take)
              tag_state <= TAG_IDLE;
          end
          default: tag_state <= TAG_IDLE;
        endcase
      end
    end
  end


  always_comb begin
    t_write_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (t_write_mask[way])
        t_write_way = 2'(way);
    end
  end

  assign t_write_way_slot = {t_set, t_write_way};

  // A decision that waits for a victim must not find the invalidated line valid again.
  always_ff @(posedge clk) begin
    if (t_capture) begin
      t_tag[t_capture_way] <= tag_rdata[14:0];
      t_valid[t_capture_way] <= tag_rdata[TAG_VALID];
      t_dirty[t_capture_way] <= tag_rdata[TAG_DIRTY];
      t_age[t_capture_way] <= tag_rdata[TAG_AGE +: 2];
    end
    if (invalidate_waiting && tag_state == TAG_DECIDE && invalidate_slot[6:2] == t_set)
      t_valid[invalidate_slot[1:0]] <= 1'b0;
  end

  assign tag_port_request = tag_state == TAG_PORT;
  assign tag_port_needs_two = t_evict;
  assign tag_engine_request = tag_state == TAG_EVICT_READ;
  assign tag_engine_slot = t_slot;
  assign release_tag_engine = (tag_state == TAG_EVICT_COPY) & copy_leaf_done;
  assign release_tag_port = (tag_state == TAG_FILL_ALLOC) & allocated;

  // TAG SRAM PORT
  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = {t_set, t_way};
    tag_wdata = '0;
    case (tag_state)
      TAG_IDLE: begin
        tag_enable = request_take & request_protected;
        tag_address = {request_addr[12:8], 2'd0};
      end
      TAG_INIT: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = init_index;
        tag_wdata = {45'd0, init_index[1:0], 17'd0};
      end
      TAG_INVALIDATE: begin
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = invalidate_slot;
        tag_wdata = {45'd0, 2'd3, 17'd0};
      end
      TAG_DECIDE, TAG_PORT, TAG_EVICT_READ, TAG_EVICT_ALLOC, TAG_EVICT_COPY, TAG_FILL_FIELDS, TAG_FILL_ALLOC,
      TAG_HOLD: begin
        tag_enable = invalidate_waiting;
        tag_write = 1'b1;
        tag_address = invalidate_slot;
        tag_wdata = {45'd0, 2'd3, 17'd0};
      end
      TAG_READ: begin
        tag_enable = 1'b1;
      end
      TAG_WRITE: begin
        tag_enable = t_write_mask != '0;
        tag_write = 1'b1;
        tag_address = t_write_way_slot;
        tag_wdata = t_new_word[t_write_way];
      end
      default: begin
      end
    endcase
  end

  // COUNTER STAGE
  logic [29:0] c_addr;
  logic        c_write;
  logic [7:0]  c_up_tag;
  logic        c_request_slot;
  logic        c_poison;
  logic        c_failure;            // fill failure reported on the counter stage's slot
  logic        c_settle;
  logic [6:0]  c_delta;
  logic        c_forward_valid;
  logic [7:0]  c_forward_low;
  logic [7:0]  c_difference;
  logic [7:0]  c_small;
  logic [5:0]  c_index;             // scan, rebase and re-sign position
  logic        c_resign_more;       // the next index of the re-sign is inside the range
  logic [5:0]  c_pipe_index;
  logic        c_pipe_valid;
  logic [6:0]  c_pipe_delta;
  logic [6:0]  c_min;
  logic [6:0]  c_max;
  logic        c_writeback_sent;
  logic [5:0]  c_line_index;
  logic        c_rebasing;           // the scan pipeline rewrites deltas
  logic        c_fast;
  logic        c_release_engine;
  logic        c_release_port;

  assign c_active = counter_state != COUNTER_IDLE;
  assign c_line_index = c_addr[7:2];
  // While the counter stage is idle it queries the slot that the tag stage holds, so a
  // request on a resident line is taken, granted the port and looked up without a wait.
  assign query_slot = (counter_state == COUNTER_IDLE) ? t_slot : c_slot;
  assign c_take = (counter_state == COUNTER_IDLE) & (tag_state == TAG_HOLD);
  assign c_fast = c_take & t_hold_settled & t_protected & !t_poison & !slot_fill_pending & !slot_fill_failed
                & (owner == OWNER_NONE) & (free_entries != 5'd0);
  assign counter_port_request = (counter_state == COUNTER_PORT) | c_fast;
  assign counter_engine_request = (counter_state == COUNTER_LOOKUP) | (counter_state == COUNTER_RESIGN_LOOKUP);
  assign c_difference = c_forward_valid ? (c_forward_low - line_base[7:0]) : {1'b0, c_delta};
  assign c_failure = fill_failed_valid & c_active & c_protected & (c_slot == fill_failed_slot);

  always_comb begin
    case (counter_state)
      COUNTER_REBASE_BASE: adder_small = {1'b0, c_min};
      COUNTER_RESIGN_BASE: adder_small = {1'b0, c_max} + 8'd1;
      COUNTER_RESIGN_ADD:  adder_small = {1'b0, c_delta};
      default:             adder_small = c_small;
    endcase
  end

  always_comb begin
    line_delta_read_index = c_line_index;
    if (engine == ENGINE_EXTRACT)
      line_delta_read_index = engine_index;
    else if (counter_state == COUNTER_SCAN || counter_state == COUNTER_REBASE || counter_state == COUNTER_RESIGN_EXTRACT)
      line_delta_read_index = c_index;
  end

  always_comb begin
    line_load = 2'b00;
    if (engine == ENGINE_READ_HIGH)
      line_load = 2'b01;
    if (engine == ENGINE_CAPTURE)
      line_load = 2'b10;
    line_delta_write = 1'b0;
    line_delta_write_index = engine_index;
    line_delta_write_value = engine_delta + 7'd1;
    if (engine == ENGINE_UPDATE) begin
      line_delta_write = 1'b1;
    end else if (c_pipe_valid && c_rebasing) begin
      line_delta_write = 1'b1;
      line_delta_write_index = c_pipe_index;
      line_delta_write_value = c_pipe_delta - c_min;
    end
    line_base_write = (counter_state == COUNTER_REBASE_BASE) || (counter_state == COUNTER_RESIGN_FINAL);
    line_base_value = (counter_state == COUNTER_RESIGN_FINAL) ? resign_base : adder_sum;
    line_deltas_clear = counter_state == COUNTER_RESIGN_FINAL;
  end

  assign counter_writeback = (counter_state == COUNTER_WRITEBACK || counter_state == COUNTER_FINAL_WRITEBACK) & !c_writeback_sent;
  assign release_counter_engine = c_release_engine;
  assign release_counter_port = c_release_port;

  always_comb begin
    c_release_engine = 1'b0;
    c_release_port = 1'b0;
    case (counter_state)
      COUNTER_ALLOC: begin
        c_release_engine = allocated & held_by_counter;
        c_release_port = allocated;
      end
      COUNTER_SCAN_DECIDE: begin
        c_release_engine = !c_poison & ((c_min == 7'd0) | slot_fill_unverified) & (slot_in_use | resign_live);
        c_release_port = !c_poison & ((c_min == 7'd0) | slot_fill_unverified) & (slot_in_use | resign_live);
      end
      COUNTER_RESIGN_ALLOC: begin
        c_release_engine = allocated & c_resign_more & (free_entries < 5'd2);
      end
      COUNTER_FINAL_WRITEBACK: begin
        c_release_engine = c_writeback_sent & held_by_counter;
        c_release_port = c_writeback_sent & held_by_counter;
      end
      default: begin
      end
    endcase
  end

  // Scan pipeline: a delta read in one cycle is compared or rewritten in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_pipe_valid <= 1'b0;
    end else begin
      c_pipe_valid <= counter_state == COUNTER_SCAN || counter_state == COUNTER_REBASE;
    end
  end

  always_ff @(posedge clk) begin
    c_pipe_index <= c_index;
    c_pipe_delta <= line_delta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_state <= COUNTER_IDLE;
      c_poison <= 1'b0;
      c_settle <= 1'b0;
      alloc_armed <= 1'b0;
      fields_write <= 1'b0;
      rebase_event_valid <= 1'b0;
      c_writeback_sent <= 1'b0;
      c_rebasing <= 1'b0;
    end else begin
      fields_write <= 1'b0;
      c_settle <= 1'b0;

      if (rebase_event_taken)
        rebase_event_valid <= 1'b0;

      if (c_failure)
        c_poison <= 1'b1;

      if (allocated)
        alloc_armed <= 1'b0;

      if (c_pipe_valid && !c_rebasing) begin
        if (c_pipe_delta < c_min)
          c_min <= c_pipe_delta;
        if (c_pipe_delta > c_max)
          c_max <= c_pipe_delta;
      end

      // tag stage allocations
      if (tag_state == TAG_EVICT_READ && held_by_tag) begin
        alloc_kind <= KIND_EVICT;
        alloc_address <= {tree_base, 1'b0, t_victim_tag, t_set, slice_id};
        alloc_slot <= t_slot;
        alloc_counter <= '0;
        alloc_protected <= 1'b1;
        alloc_unchecked <= 1'b0;
        alloc_poisoned <= 1'b0;
        alloc_copy <= COPY_LEAF;
        alloc_up_tag <= '0;
        fields_write <= 1'b1;
        alloc_armed <= 1'b1;
      end
      if (tag_state == TAG_FILL_FIELDS) begin
        alloc_kind <= KIND_FILL;
        alloc_address <= {tree_base, 1'b0, t_line_tag, t_set, slice_id};
        alloc_slot <= t_slot;
        alloc_counter <= '0;
        alloc_protected <= 1'b1;
        alloc_unchecked <= 1'b0;
        alloc_poisoned <= 1'b0;
        alloc_copy <= COPY_NONE;
        alloc_up_tag <= '0;
        fields_write <= 1'b1;
        alloc_armed <= 1'b1;
      end

      case (counter_state)
        COUNTER_IDLE: begin
          if (c_take) begin
            c_addr <= t_addr;
            c_write <= t_write;
            c_up_tag <= t_up_tag;
            c_request_slot <= t_request_slot;
            c_slot <= t_slot;
            c_protected <= t_protected;
            // The tag stage misses a failure reported in the cycle it hands over the request.
            c_poison <= t_protected && (t_poison || (fill_failed_valid && t_slot == fill_failed_slot));
            c_settle <= 1'b1;
            if (c_fast) begin
              alloc_kind <= t_write ? KIND_WRITE : KIND_READ;
              alloc_address <= t_addr;
              alloc_up_tag <= t_up_tag;
              alloc_slot <= t_slot;
              alloc_counter <= '0;
              alloc_protected <= 1'b1;
              alloc_unchecked <= 1'b0;
              alloc_copy <= t_write ? COPY_REQUEST : COPY_NONE;
              alloc_copy_slot <= t_request_slot;
              fields_write <= 1'b1;
              counter_state <= COUNTER_LOOKUP;
            end else begin
              if (t_protected && !t_poison)
                counter_state <= COUNTER_FILL_WAIT;
              else
                counter_state <= COUNTER_PORT;
            end
          end
        end
        COUNTER_FILL_WAIT: begin
          if (!c_settle) begin
            if (slot_fill_failed) begin
              c_poison <= 1'b1;
              counter_state <= COUNTER_PORT;
            end else if (!slot_fill_pending) begin
              counter_state <= COUNTER_PORT;
            end
          end
        end
        COUNTER_PORT: begin
          if (grant_counter) begin
            alloc_kind <= c_write ? KIND_WRITE : KIND_READ;
            alloc_address <= c_addr;
            alloc_up_tag <= c_up_tag;
            alloc_slot <= c_slot;
            alloc_counter <= '0;
            alloc_protected <= c_protected;
            alloc_unchecked <= 1'b0;
            alloc_copy <= c_write ? COPY_REQUEST : COPY_NONE;
            alloc_copy_slot <= c_request_slot;
            alloc_poisoned <= c_poison;
            fields_write <= 1'b1;
            if (!c_protected || c_poison) begin
              alloc_armed <= 1'b1;
              counter_state <= COUNTER_ALLOC;
            end else begin
              counter_state <= COUNTER_LOOKUP;
            end
          end
        end
        COUNTER_LOOKUP: begin
          if (held_by_counter) begin
            c_delta <= line_delta;
            c_forward_valid <= forward_valid;
            c_forward_low <= forward_low;
            counter_state <= COUNTER_DIFF;
          end
        end
        COUNTER_EXTRACT: begin
          c_delta <= line_delta;
          c_forward_valid <= forward_valid;
          c_forward_low <= forward_low;
          counter_state <= COUNTER_DIFF;
        end
        COUNTER_DIFF: begin
          if (c_write && c_difference == 8'd127 && !c_poison) begin
            c_index <= '0;
            c_min <= 7'd127;
            c_max <= 7'd0;
            c_rebasing <= 1'b0;
            counter_state <= COUNTER_SCAN;
          end else begin
            c_small <= c_difference + 8'(c_write);
            counter_state <= COUNTER_ADD;
          end
        end
        COUNTER_ADD: begin
          alloc_counter <= adder_sum;
          alloc_unchecked <= adder_sum == 64'd0;
          alloc_poisoned <= c_poison || c_failure;
          alloc_armed <= 1'b1;
          counter_state <= COUNTER_ALLOC;
        end
        COUNTER_ALLOC: begin
          alloc_poisoned <= c_poison || c_failure;
          if (allocated)
            counter_state <= COUNTER_IDLE;
        end
        COUNTER_SCAN: begin
          c_index <= c_index + 6'd1;
          if (c_index == 6'd63)
            counter_state <= COUNTER_SCAN_END;
        end
        COUNTER_SCAN_END: begin
          c_rebasing <= 1'b0;
          if (c_rebasing)
            counter_state <= COUNTER_REBASE_BASE;
          else
            counter_state <= COUNTER_SCAN_DECIDE;
        end
        // A rebase or re-sign waits until the leaf line has passed its check, and a failed line
        // ends the write with its poisoned allocation.
        COUNTER_SCAN_DECIDE: begin
          if (c_poison) begin
            alloc_poisoned <= 1'b1;
            alloc_armed <= 1'b1;
            counter_state <= COUNTER_ALLOC;
          end else if (c_min != 7'd0 && !slot_fill_unverified) begin
            c_index <= '0;
            c_rebasing <= 1'b1;
            counter_state <= COUNTER_REBASE;
          end else if (slot_in_use || resign_live) begin
            counter_state <= COUNTER_DRAIN;
          end else begin
            counter_state <= COUNTER_RESIGN_BASE;
          end
        end
        COUNTER_REBASE: begin
          c_index <= c_index + 6'd1;
          if (c_index == 6'd63)
            counter_state <= COUNTER_SCAN_END;
        end
        COUNTER_REBASE_BASE: begin
          c_writeback_sent <= 1'b0;
          counter_state <= COUNTER_WRITEBACK;
        end
        COUNTER_WRITEBACK: begin
          if (counter_writeback)
            c_writeback_sent <= 1'b1;
          if (c_writeback_sent && held_by_counter) begin
            c_writeback_sent <= 1'b0;
            counter_state <= COUNTER_EXTRACT;
          end
        end
        COUNTER_DRAIN: begin
          if (!slot_in_use && !resign_live && !c_settle)
            counter_state <= COUNTER_PORT;
        end
        COUNTER_RESIGN_BASE: begin
          resign_base <= adder_sum;
          rebase_event_valid <= 1'b1;
          rebase_event_addr <= c_addr;
          c_index <= '0;
          counter_state <= COUNTER_RESIGN_EXTRACT;
        end
        COUNTER_RESIGN_WAIT: begin
          if (free_entries != 5'd0)
            counter_state <= COUNTER_RESIGN_LOOKUP;
        end
        COUNTER_RESIGN_LOOKUP: begin
          if (held_by_counter)
            counter_state <= COUNTER_RESIGN_EXTRACT;
        end
        // The lines of a group inside the range are its first indices, because the range starts on
        // a region boundary, so the re-sign ends at the last of them and skips the rest.
        COUNTER_RESIGN_EXTRACT: begin
          c_delta <= line_delta;
          c_resign_more <= (c_index != 6'd63) && in_range({c_addr[29:8], c_index + 6'd1, c_addr[1:0]});
          alloc_kind <= KIND_RESIGN;
          alloc_address <= {c_addr[29:8], c_index, c_addr[1:0]};
          alloc_up_tag <= '0;
          alloc_slot <= c_slot;
          alloc_protected <= 1'b1;
          alloc_poisoned <= 1'b0;
          alloc_copy <= COPY_NONE;
          fields_write <= 1'b1;
          counter_state <= COUNTER_RESIGN_ADD;
        end
        COUNTER_RESIGN_ADD: begin
          alloc_counter <= adder_sum;
          alloc_unchecked <= adder_sum == 64'd0;
          alloc_armed <= 1'b1;
          counter_state <= COUNTER_RESIGN_ALLOC;
        end
        COUNTER_RESIGN_ALLOC: begin
          if (allocated) begin
            c_index <= c_index + 6'd1;
            if (!c_resign_more)
              counter_state <= COUNTER_RESIGN_FINAL;
            else if (free_entries >= 5'd2)
              counter_state <= COUNTER_RESIGN_EXTRACT;
            else
              counter_state <= COUNTER_RESIGN_WAIT;
          end
        end
        COUNTER_RESIGN_FINAL: begin
          c_writeback_sent <= 1'b0;
          counter_state <= COUNTER_FINAL_WRITEBACK;
        end
        COUNTER_FINAL_WRITEBACK: begin
          if (counter_writeback)
            c_writeback_sent <= 1'b1;
          if (c_writeback_sent && held_by_counter) begin
            c_writeback_sent <= 1'b0;
            c_settle <= 1'b1;
            counter_state <= COUNTER_DRAIN;
          end
        end
        default: counter_state <= COUNTER_IDLE;
      endcase
    end
  end

  assign busy = !init_done | (tag_state != TAG_IDLE) | c_active | (engine != ENGINE_IDLE)
              | (install != INSTALL_IDLE) | invalidate_pending | rebase_event_valid | (owner != OWNER_NONE);

endmodule
