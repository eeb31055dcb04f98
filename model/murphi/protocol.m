-- SIZES AND RULE SWITCHES

const
  CB_DEPTH : 2;
  DELTA_MAX : 1;            -- leaf delta width of one bit
  PDELTA_MAX : 1;           -- parent delta width of one bit
  WRITES : 3;
  REQUESTS : 4;
  EVICTS : 2;
  QUEUE : 3;
  CTR_MAX : 7;

  TAMPER : true;
  MC_RESET : true;
  CORE_RESET : true;
  SIBLING : false;          -- a second leaf line under the parent
  WARM_START : false;       -- parent counters 2 and 1 instead of an empty tree

  FINISH_BURST : true;      -- a core reset lets a started dn_req_ burst end
  RESPONSE_EPOCH : true;    -- responses to reads sent before a clk_mc reset are dropped
  NODE_WAITS : true;        -- node re-sign waits for every granted counter to be done

type
  line_t : 0..3;            -- data lines A and B, leaf line L, sibling leaf line
  leaf_line_t : 2..3;
  child_t : 0..1;
  data_line_t : 0..1;
  slot_t : 0..CB_DEPTH-1;
  source_t : 0..CB_DEPTH;   -- the last value is the node cache
  ctr_t : 0..CTR_MAX;
  delta_t : 0..DELTA_MAX;
  pdelta_t : 0..PDELTA_MAX;
  version_t : 0..WRITES;
  queue_count_t : 0..QUEUE;
  kind_t : enum { READ, WRITE, FILL, EVICT, RESIGN };
  status_t : enum { OK, POISON, FAILED };
  leaf_state_t : enum { ABSENT, FILLING, LOADED, VALID };
  node_state_t : enum { NODE_IDLE, NODE_DRAIN, NODE_READ, NODE_WRITE };

  body_t : record
    version : version_t;    -- data line contents
    base : ctr_t;           -- leaf line contents
    delta : array [data_line_t] of delta_t;
    sig : ctr_t;            -- counter the MAC was computed with
    bad : boolean;          -- MAC does not match the contents
  end;

  entry_t : record
    kind : kind_t;
    line : line_t;
    ctr : ctr_t;
    new_ctr : ctr_t;
    body : body_t;
    expect : version_t;
    parent_asked : boolean;
    parent_known : boolean;
    sent : boolean;
    first_sent : boolean;
    done_down : boolean;
    checked : boolean;
    writing : boolean;
    from_fill : boolean;
    status : status_t;
    epoch : boolean;
  end;

  request_t : record
    source : source_t;
    line : line_t;
    write : boolean;
    body : body_t;
    epoch : boolean;
  end;

  response_t : record
    source : source_t;
    line : line_t;
    body : body_t;
    epoch : boolean;
  end;

  node_request_t : record
    slot : slot_t;
    child : child_t;
    inc : boolean;
  end;

  node_reply_t : record
    slot : slot_t;
    value : ctr_t;
  end;

var
  -- CHANNEL
  dram : array [line_t] of body_t;
  controller : array [queue_count_t] of request_t;
  controller_count : queue_count_t;
  partial_valid : boolean;
  partial : request_t;

  -- CROSSING
  request_fifo : array [queue_count_t] of request_t;
  request_count : queue_count_t;
  head_beat : 0..1;
  orphan_head : boolean;
  response_fifo : array [queue_count_t] of response_t;
  response_count : queue_count_t;
  ack_fifo : array [queue_count_t] of request_t;
  ack_count : queue_count_t;
  mc_outstanding : 0..QUEUE;
  mc_drop : 0..QUEUE;
  epoch : boolean;

  -- SLICE
  cb : array [slot_t] of entry_t;
  used : array [slot_t] of boolean;
  head : slot_t;
  count : 0..CB_DEPTH;
  leaf_state : leaf_state_t;
  leaf_line : leaf_line_t;
  leaf : body_t;
  leaf_dirty : boolean;
  resign_wait : array [data_line_t] of boolean;
  resign_old : array [data_line_t] of ctr_t;
  resign_new : ctr_t;

  -- NODE CACHE
  p_base : ctr_t;
  p_delta : array [child_t] of pdelta_t;
  grants : 0..CB_DEPTH;
  done_count : 0..CB_DEPTH;
  node_queue : array [0..CB_DEPTH] of node_request_t;
  node_count : 0..CB_DEPTH;
  reply_queue : array [0..CB_DEPTH] of node_reply_t;
  reply_count : 0..CB_DEPTH;
  node_state : node_state_t;
  node_child : child_t;
  node_old : array [child_t] of ctr_t;
  node_new : ctr_t;
  node_body : body_t;
  node_sent : boolean;
  node_done_down : boolean;
  node_epoch : boolean;

  -- HOME AGENT AND CHECKS
  input_valid : boolean;
  input_write : boolean;
  input_line : data_line_t;
  input_version : version_t;
  input_expect : version_t;
  issued : 0..REQUESTS;
  writes_issued : 0..WRITES;
  evicts_done : 0..EVICTS;
  latest : array [data_line_t] of version_t;
  tampered : array [line_t] of boolean;
  max_sig : array [line_t] of ctr_t;
  last_version : array [data_line_t] of version_t;
  tamper_left : boolean;
  sibling_left : boolean;
  reset_left : boolean;

-- BUFFER ORDER

function age(i : slot_t) : 0..CB_DEPTH-1;
begin
  return (i + CB_DEPTH - head) % CB_DEPTH;
end;

function older(j : slot_t; i : slot_t) : boolean;
begin
  return used[j] & age(j) < age(i);
end;

function done_downstream(j : slot_t) : boolean;
begin
  switch cb[j].kind
  case READ, EVICT:
    return cb[j].done_down;
  case WRITE:
    return cb[j].done_down | cb[j].status = FAILED;
  case FILL:
    return cb[j].done_down | cb[j].status = FAILED | (cb[j].parent_known & cb[j].ctr = 0);
  case RESIGN:
    return (cb[j].writing & cb[j].done_down) | (cb[j].checked & cb[j].status = POISON);
  end;
end;

function order_ok(i : slot_t) : boolean;
begin
  for j : slot_t do
    if older(j, i) & cb[j].line = cb[i].line & !done_downstream(j) then
      return false;
    end;
  end;
  return true;
end;

function has_data_entries() : boolean;
begin
  for j : slot_t do
    if used[j] & (cb[j].kind = READ | cb[j].kind = WRITE | cb[j].kind = RESIGN | cb[j].kind = FILL) then
      return true;
    end;
  end;
  return false;
end;

function resign_pending() : boolean;
begin
  return resign_wait[0] | resign_wait[1];
end;

-- COUNTER LOOKUP

function lookup(l : data_line_t) : ctr_t;
var
  best : 0..CB_DEPTH;
  value : ctr_t;
begin
  value := leaf.base + leaf.delta[l];
  best := CB_DEPTH;
  for j : slot_t do
    if used[j] & cb[j].kind = WRITE & cb[j].line = l & cb[j].status = OK then
      if best = CB_DEPTH then
        best := j;
      elsif age(j) > age(best) then
        best := j;
      end;
    end;
  end;
  if best != CB_DEPTH then
    value := cb[best].ctr;
  end;
  return value;
end;

function max_counter() : ctr_t;
var
  value : ctr_t;
begin
  value := leaf.base + leaf.delta[0];
  if leaf.base + leaf.delta[1] > value then
    value := leaf.base + leaf.delta[1];
  end;
  return value;
end;

function min_delta() : delta_t;
begin
  if leaf.delta[0] < leaf.delta[1] then
    return leaf.delta[0];
  end;
  return leaf.delta[1];
end;

-- MESSAGE QUEUES

procedure send_request(source : source_t; l : line_t; write : boolean; body : body_t; e : boolean);
begin
  assert request_count < QUEUE "request fifo overflow";
  undefine request_fifo[request_count];
  request_fifo[request_count].source := source;
  request_fifo[request_count].line := l;
  request_fifo[request_count].write := write;
  if write then
    request_fifo[request_count].body := body;
  end;
  request_fifo[request_count].epoch := e;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for k : queue_count_t do
    if k + 1 < request_count then
      request_fifo[k] := request_fifo[k + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_fifo[request_count];
  head_beat := 0;
end;

procedure pop_controller(k : queue_count_t);
begin
  for m : queue_count_t do
    if m >= k & m + 1 < controller_count then
      controller[m] := controller[m + 1];
    end;
  end;
  controller_count := controller_count - 1;
  undefine controller[controller_count];
end;

procedure pop_response(k : queue_count_t);
begin
  for m : queue_count_t do
    if m >= k & m + 1 < response_count then
      response_fifo[m] := response_fifo[m + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response_fifo[response_count];
end;

procedure pop_ack();
begin
  for m : queue_count_t do
    if m + 1 < ack_count then
      ack_fifo[m] := ack_fifo[m + 1];
    end;
  end;
  ack_count := ack_count - 1;
  undefine ack_fifo[ack_count];
end;

procedure ask_node(i : slot_t; inc : boolean);
begin
  node_queue[node_count].slot := i;
  node_queue[node_count].child := cb[i].line - 2;
  node_queue[node_count].inc := inc;
  node_count := node_count + 1;
end;

procedure pop_node();
begin
  for m : 0..CB_DEPTH do
    if m + 1 < node_count then
      node_queue[m] := node_queue[m + 1];
    end;
  end;
  node_count := node_count - 1;
  undefine node_queue[node_count];
end;

procedure reply_node(i : slot_t; value : ctr_t);
begin
  reply_queue[reply_count].slot := i;
  reply_queue[reply_count].value := value;
  reply_count := reply_count + 1;
end;

procedure pop_reply();
begin
  for m : 0..CB_DEPTH do
    if m + 1 < reply_count then
      reply_queue[m] := reply_queue[m + 1];
    end;
  end;
  reply_count := reply_count - 1;
  undefine reply_queue[reply_count];
end;

-- BUFFER ENTRIES

procedure allocate(kind : kind_t; l : line_t; var slot : slot_t);
begin
  slot := (head + count) % CB_DEPTH;
  assert !used[slot] "allocation over a live entry";
  undefine cb[slot];
  used[slot] := true;
  count := count + 1;
  cb[slot].kind := kind;
  cb[slot].line := l;
  cb[slot].parent_asked := false;
  cb[slot].parent_known := false;
  cb[slot].sent := false;
  cb[slot].first_sent := false;
  cb[slot].done_down := false;
  cb[slot].checked := false;
  cb[slot].writing := false;
  cb[slot].from_fill := false;
  cb[slot].status := OK;
end;

procedure check_signature(l : line_t; c : ctr_t);
begin
  assert c > max_sig[l] "a counter signs a line twice";
  max_sig[l] := c;
end;

procedure clear_engine();
begin
  for i : slot_t do
    undefine cb[i];
    used[i] := false;
  end;
  head := 0;
  count := 0;
  leaf_state := ABSENT;
  undefine leaf_line;
  undefine leaf;
  leaf_dirty := false;
  for l : data_line_t do
    resign_wait[l] := false;
    undefine resign_old[l];
  end;
  undefine resign_new;

  p_base := 0;
  p_delta[0] := 0;
  p_delta[1] := 0;
  grants := 0;
  done_count := 0;
  undefine node_queue;
  node_count := 0;
  undefine reply_queue;
  reply_count := 0;
  node_state := NODE_IDLE;
  undefine node_child;
  undefine node_old;
  undefine node_new;
  undefine node_body;
  node_sent := false;
  node_done_down := false;
  undefine node_epoch;

  input_valid := false;
  undefine input_write;
  undefine input_line;
  undefine input_version;
  undefine input_expect;
  epoch := false;

  for l : data_line_t do
    latest[l] := 0;
  end;
  for l : line_t do
    tampered[l] := false;
    max_sig[l] := 0;
  end;
end;

-- START

startstate "power-up with zero roots"
begin
  for l : line_t do
    undefine dram[l];
    dram[l].sig := 0;
    dram[l].bad := true;
  end;
  for l : data_line_t do
    dram[l].version := 0;
    last_version[l] := 0;
  end;
  for l : leaf_line_t do
    dram[l].base := 0;
    dram[l].delta[0] := 0;
    dram[l].delta[1] := 0;
  end;

  undefine controller;
  controller_count := 0;
  partial_valid := false;
  undefine partial;
  undefine request_fifo;
  request_count := 0;
  head_beat := 0;
  orphan_head := false;
  undefine response_fifo;
  response_count := 0;
  undefine ack_fifo;
  ack_count := 0;
  mc_outstanding := 0;
  mc_drop := 0;

  clear_engine();
  if WARM_START then
    p_base := 1;
    p_delta[0] := 1;
    dram[2].sig := 2;
    dram[2].bad := false;
    dram[3].sig := 1;
    dram[3].bad := false;
    max_sig[2] := 2;
    max_sig[3] := 1;
  end;
  sibling_left := SIBLING;
  issued := 0;
  writes_issued := 0;
  evicts_done := 0;
  tamper_left := true;
  reset_left := true;
end;

-- HOME AGENT

ruleset l : data_line_t; write : boolean do
  rule "home agent issues a request"
    !input_valid & issued < REQUESTS & (!write | writes_issued < WRITES)
  ==>
  begin
    input_valid := true;
    input_write := write;
    input_line := l;
    issued := issued + 1;
    if write then
      writes_issued := writes_issued + 1;
      input_version := writes_issued;
      latest[l] := writes_issued;
    else
      input_expect := latest[l];
    end;
  end;
end;

-- LOOKUP

rule "leaf miss allocates a fill"
  input_valid & leaf_state = ABSENT & count < CB_DEPTH
==>
var
  slot : slot_t;
begin
  allocate(FILL, 2, slot);
  leaf_state := FILLING;
  leaf_line := 2;
end;

rule "sibling leaf line filled"
  sibling_left & leaf_state = ABSENT & count < CB_DEPTH
==>
var
  slot : slot_t;
begin
  allocate(FILL, 3, slot);
  leaf_state := FILLING;
  leaf_line := 3;
  sibling_left := false;
end;

rule "sibling data lines written"
  leaf_state = VALID & leaf_line = 3 & !leaf_dirty & !has_data_entries()
==>
begin
  leaf_dirty := true;
end;

rule "read lookup"
  input_valid & !input_write & (leaf_state = LOADED | leaf_state = VALID) & leaf_line = 2
  & count < CB_DEPTH & !resign_pending()
==>
var
  slot : slot_t;
  value : ctr_t;
begin
  value := lookup(input_line);
  allocate(READ, input_line, slot);
  cb[slot].ctr := value;
  cb[slot].expect := input_expect;
  cb[slot].from_fill := leaf_state = LOADED;
  input_valid := false;
  undefine input_write;
  undefine input_line;
  undefine input_version;
  undefine input_expect;
end;

rule "write lookup"
  input_valid & input_write & (leaf_state = LOADED | leaf_state = VALID) & leaf_line = 2
  & count < CB_DEPTH & !resign_pending()
  & lookup(input_line) + 1 - leaf.base <= DELTA_MAX
==>
var
  slot : slot_t;
  value : ctr_t;
begin
  value := lookup(input_line) + 1;
  allocate(WRITE, input_line, slot);
  cb[slot].ctr := value;
  cb[slot].body.version := input_version;
  cb[slot].body.sig := cb[slot].ctr;
  cb[slot].body.bad := false;
  cb[slot].from_fill := leaf_state = LOADED;
  input_valid := false;
  undefine input_write;
  undefine input_line;
  undefine input_version;
  undefine input_expect;
end;

rule "write overflow rebases"
  input_valid & input_write & leaf_state = VALID & leaf_line = 2 & !resign_pending()
  & lookup(input_line) + 1 - leaf.base > DELTA_MAX & min_delta() > 0
==>
var
  m : delta_t;
begin
  cover true "leaf rebase";
  m := min_delta();
  leaf.base := leaf.base + m;
  leaf.delta[0] := leaf.delta[0] - m;
  leaf.delta[1] := leaf.delta[1] - m;
  leaf_dirty := true;
end;

-- The re-sign starts only when no entry on the leaf line is in the buffer. Older writes
-- would otherwise hold counters that the new base does not cover.
rule "write overflow starts a re-sign"
  input_valid & input_write & leaf_state = VALID & leaf_line = 2 & !resign_pending()
  & lookup(input_line) + 1 - leaf.base > DELTA_MAX & min_delta() = 0
  & !has_data_entries()
==>
begin
  cover true "leaf re-sign";
  resign_new := max_counter() + 1;
  for l : data_line_t do
    resign_old[l] := leaf.base + leaf.delta[l];
    resign_wait[l] := true;
    leaf.delta[l] := 0;
  end;
  leaf.base := resign_new;
  leaf_dirty := true;
end;

ruleset l : data_line_t do
  rule "re-sign entry allocated"
    resign_wait[l] & count < CB_DEPTH & (l = 0 | !resign_wait[0])
  ==>
  var
    slot : slot_t;
  begin
    allocate(RESIGN, l, slot);
    cb[slot].ctr := resign_old[l];
    cb[slot].new_ctr := resign_new;
    resign_wait[l] := false;
    undefine resign_old[l];
    if !resign_pending() then
      undefine resign_new;
    end;
  end;
end;

-- EVICT

rule "leaf line evicted"
  leaf_state = VALID & !has_data_entries() & !resign_pending() & count < CB_DEPTH
  & (!leaf_dirty | leaf_line = 3 | evicts_done < EVICTS)
==>
var
  slot : slot_t;
begin
  if leaf_dirty then
    allocate(EVICT, leaf_line, slot);
    cb[slot].body.base := leaf.base;
    cb[slot].body.delta := leaf.delta;
    cb[slot].body.bad := false;
    if leaf_line = 2 then
      evicts_done := evicts_done + 1;
    end;
  end;
  leaf_state := ABSENT;
  undefine leaf_line;
  undefine leaf;
  leaf_dirty := false;
end;

-- PARENT REQUESTS

ruleset i : slot_t do
  rule "fill asks the parent counter"
    used[i] & cb[i].kind = FILL & !cb[i].parent_asked & node_count < CB_DEPTH + 1
    & order_ok(i)
  ==>
  begin
    cb[i].parent_asked := true;
    ask_node(i, false);
  end;

  rule "evict asks a parent increment"
    used[i] & cb[i].kind = EVICT & !cb[i].parent_asked & node_count < CB_DEPTH + 1
  ==>
  begin
    cb[i].parent_asked := true;
    ask_node(i, true);
  end;
end;

rule "node cache answers GET"
  node_count > 0 & !node_queue[0].inc & node_state = NODE_IDLE & reply_count < CB_DEPTH + 1
  & grants < CB_DEPTH
==>
begin
  reply_node(node_queue[0].slot, p_base + p_delta[node_queue[0].child]);
  grants := grants + 1;
  pop_node();
end;

rule "node cache answers INC"
  node_count > 0 & node_queue[0].inc & node_state = NODE_IDLE & reply_count < CB_DEPTH + 1
  & grants < CB_DEPTH
==>
var
  c : child_t;
  m : pdelta_t;
  top : ctr_t;
begin
  c := node_queue[0].child;
  if p_delta[c] < PDELTA_MAX then
    p_delta[c] := p_delta[c] + 1;
    reply_node(node_queue[0].slot, p_base + p_delta[c]);
    grants := grants + 1;
    pop_node();
  elsif p_delta[0] > 0 & p_delta[1] > 0 then
    m := p_delta[0];
    if p_delta[1] < m then
      m := p_delta[1];
    end;
    p_base := p_base + m;
    p_delta[0] := p_delta[0] - m;
    p_delta[1] := p_delta[1] - m;
  else
    top := 0;
    for k : child_t do
      node_old[k] := p_base + p_delta[k];
      if node_old[k] > top then
        top := node_old[k];
      end;
    end;
    node_new := top + 1;
    node_state := NODE_DRAIN;
    cover grants > 0 "upper overflow while parent counters are out";
  end;
end;

procedure node_start_child(c : child_t);
begin
  node_child := c;
  node_sent := false;
  node_done_down := false;
  undefine node_body;
  if node_old[c] = 0 then
    node_body.base := 0;
    node_body.delta[0] := 0;
    node_body.delta[1] := 0;
    node_body.bad := false;
    node_body.sig := node_new;
    check_signature(c + 2, node_new);
    node_state := NODE_WRITE;
  else
    node_state := NODE_READ;
  end;
end;

procedure node_next_child();
begin
  if node_child = 0 then
    node_start_child(1);
  else
    node_state := NODE_IDLE;
    undefine node_child;
    undefine node_old;
    undefine node_new;
    undefine node_body;
    node_sent := false;
    node_done_down := false;
    undefine node_epoch;
  end;
end;

rule "node re-sign begins"
  node_state = NODE_DRAIN & (grants = 0 | !NODE_WAITS)
==>
begin
  p_base := node_new;
  p_delta[0] := 0;
  p_delta[1] := 0;
  node_start_child(0);
end;

rule "node re-sign sends"
  (node_state = NODE_READ | node_state = NODE_WRITE) & !node_sent & request_count < QUEUE
==>
begin
  node_sent := true;
  node_epoch := epoch;
  send_request(CB_DEPTH, node_child + 2, node_state = NODE_WRITE, node_body, epoch);
end;

rule "node re-sign verifies"
  node_state = NODE_READ & node_done_down
==>
begin
  if !node_body.bad & node_body.sig = node_old[node_child] then
    node_body.sig := node_new;
    check_signature(node_child + 2, node_new);
    node_sent := false;
    node_done_down := false;
    node_state := NODE_WRITE;
  else
    assert tampered[node_child + 2] "tree_fail on an untampered parent re-sign";
    node_next_child();
  end;
end;

rule "node re-sign child written"
  node_state = NODE_WRITE & node_done_down
==>
begin
  node_next_child();
end;

rule "node cache takes DONE"
  done_count > 0
==>
begin
  assert grants > 0 "DONE without a grant";
  grants := grants - 1;
  done_count := done_count - 1;
end;

rule "slice takes the parent counter"
  reply_count > 0
==>
var
  i : slot_t;
begin
  i := reply_queue[0].slot;
  assert used[i] & (cb[i].kind = FILL | cb[i].kind = EVICT) & cb[i].parent_asked & !cb[i].parent_known
    "unexpected parent counter";
  cb[i].parent_known := true;
  cb[i].ctr := reply_queue[0].value;
  pop_reply();
  if cb[i].kind = EVICT then
    cb[i].body.sig := cb[i].ctr;
  elsif cb[i].ctr = 0 then
    cover true "leaf line under a zero parent counter";
    leaf.base := 0;
    leaf.delta[0] := 0;
    leaf.delta[1] := 0;
    leaf_state := VALID;
    cb[i].checked := true;
    done_count := done_count + 1;
  end;
end;

-- DOWNSTREAM REQUESTS

ruleset i : slot_t do
  rule "entry sends downstream"
    used[i] & !cb[i].sent & request_count < QUEUE & order_ok(i)
    & (cb[i].kind != READ | !cb[i].done_down)
    & (cb[i].kind != WRITE | (cb[i].status = OK & !cb[i].from_fill & !cb[i].done_down))
    & (cb[i].kind != FILL | (cb[i].parent_known & cb[i].ctr > 0 & !cb[i].done_down))
    & (cb[i].kind != EVICT | (cb[i].parent_known & !cb[i].done_down))
    & (cb[i].kind != RESIGN | (!cb[i].done_down & (!cb[i].checked | cb[i].writing)))
  ==>
  var
    write : boolean;
  begin
    write := cb[i].kind = WRITE | cb[i].kind = EVICT | (cb[i].kind = RESIGN & cb[i].writing);
    if write & !cb[i].first_sent then
      check_signature(cb[i].line, cb[i].body.sig);
    end;
    cb[i].first_sent := true;
    cb[i].sent := true;
    cb[i].epoch := epoch;
    send_request(i, cb[i].line, write, cb[i].body, epoch);
  end;
end;

-- CROSSING AND CONTROLLER

rule "dn_req_ beat"
  request_count > 0 & (request_fifo[0].write | mc_drop = 0) & controller_count < QUEUE
  & ack_count < QUEUE & mc_outstanding < QUEUE
==>
var
  r : request_t;
begin
  r := request_fifo[0];
  if r.write & head_beat = 0 then
    if partial_valid then
      error "dn_req_ burst cut";
    end;
    partial_valid := true;
    partial := r;
    head_beat := 1;
  else
    if r.write then
      assert partial_valid "second beat without a first";
      partial_valid := false;
      undefine partial;
    elsif partial_valid then
      error "dn_req_ burst cut";
    end;
    controller[controller_count] := r;
    controller_count := controller_count + 1;
    if r.write & !orphan_head then
      ack_fifo[ack_count] := r;
      undefine ack_fifo[ack_count].body;
      ack_count := ack_count + 1;
    end;
    if !r.write then
      mc_outstanding := mc_outstanding + 1;
    end;
    orphan_head := false;
    pop_request();
  end;
end;

ruleset k : queue_count_t do
  rule "controller performs a request"
    k < controller_count & response_count < QUEUE
    & forall m : queue_count_t do m >= k | controller[m].line != controller[k].line end
  ==>
  var
    r : request_t;
  begin
    r := controller[k];
    pop_controller(k);
    if r.write then
      if r.line < 2 then
        assert r.body.version >= last_version[r.line] "writes to one line performed out of order";
        last_version[r.line] := r.body.version;
      end;
      dram[r.line] := r.body;
    else
      if mc_outstanding > 0 then
        mc_outstanding := mc_outstanding - 1;
      end;
      if mc_drop > 0 then
        mc_drop := mc_drop - 1;
      else
        undefine response_fifo[response_count];
        response_fifo[response_count].source := r.source;
        response_fifo[response_count].line := r.line;
        response_fifo[response_count].body := dram[r.line];
        response_fifo[response_count].epoch := r.epoch;
        response_count := response_count + 1;
      end;
    end;
  end;
end;

-- RESPONSES AND ACCEPTS

ruleset k : queue_count_t do
  rule "response arrives"
    k < response_count
    & forall m : queue_count_t do m >= k | response_fifo[m].line != response_fifo[k].line end
  ==>
  var
    r : response_t;
    i : slot_t;
  begin
    r := response_fifo[k];
    pop_response(k);
    if RESPONSE_EPOCH & r.epoch != epoch then
      cover true "response from before a clk_mc reset dropped";
    elsif r.source = CB_DEPTH then
      assert node_state = NODE_READ & node_sent & !node_done_down & r.line = node_child + 2
        "unexpected response at the node cache";
      node_body := r.body;
      node_done_down := true;
    else
      i := r.source;
      assert used[i] & cb[i].line = r.line & cb[i].sent & !cb[i].done_down
        & (cb[i].kind = READ | cb[i].kind = FILL | (cb[i].kind = RESIGN & !cb[i].writing))
        "unexpected read response";
      cb[i].body := r.body;
      cb[i].done_down := true;
      if cb[i].kind = FILL then
        leaf.base := r.body.base;
        leaf.delta := r.body.delta;
        leaf_state := LOADED;
      end;
    end;
  end;
end;

rule "write accept reaches the core"
  ack_count > 0
==>
var
  r : request_t;
  i : slot_t;
begin
  r := ack_fifo[0];
  pop_ack();
  if r.source = CB_DEPTH then
    assert node_state = NODE_WRITE & node_sent & !node_done_down "unexpected accept at the node cache";
    node_done_down := true;
  else
    i := r.source;
    assert used[i] & cb[i].line = r.line & cb[i].sent & !cb[i].done_down
      & (cb[i].kind = WRITE | cb[i].kind = EVICT | (cb[i].kind = RESIGN & cb[i].writing))
      "unexpected write accept";
    cb[i].done_down := true;
    if cb[i].kind = EVICT then
      done_count := done_count + 1;
    end;
  end;
end;

-- VERIFY

ruleset i : slot_t do
  rule "entry verifies its line"
    used[i] & cb[i].done_down & !cb[i].checked
    & (cb[i].kind = READ | cb[i].kind = FILL | (cb[i].kind = RESIGN & !cb[i].writing))
  ==>
  var
    good : boolean;
  begin
    good := cb[i].ctr = 0 | (!cb[i].body.bad & cb[i].body.sig = cb[i].ctr);
    cb[i].checked := true;
    switch cb[i].kind
    case READ:
      if !good then
        cb[i].status := POISON;
      end;
    case FILL:
      done_count := done_count + 1;
      if good then
        leaf_state := VALID;
        for j : slot_t do
          if used[j] then
            cb[j].from_fill := false;
          end;
        end;
      else
        assert tampered[cb[i].line] "tree_fail on an untampered leaf";
        cover true "failed fill";
        cb[i].status := FAILED;
        for j : slot_t do
          if used[j] & cb[j].from_fill then
            cb[j].from_fill := false;
            if cb[j].kind = READ then
              cb[j].status := POISON;
            else
              cb[j].status := FAILED;
            end;
          end;
        end;
        leaf_state := ABSENT;
        undefine leaf_line;
        undefine leaf;
        leaf_dirty := false;
      end;
    case RESIGN:
      if good then
        cb[i].body.sig := cb[i].new_ctr;
        cb[i].body.bad := false;
        cb[i].writing := true;
        cb[i].sent := false;
        cb[i].done_down := false;
      else
        assert tampered[cb[i].line] "mac_fail on an untampered re-sign";
        cover true "re-sign over a tampered line";
        cb[i].status := POISON;
      end;
    end;
  end;
end;

-- RETIRE

rule "head entry retires"
  count > 0
  & ((cb[head].kind = READ & cb[head].checked)
   | (cb[head].kind = WRITE & (cb[head].done_down | cb[head].status = FAILED))
   | (cb[head].kind = FILL & cb[head].checked)
   | (cb[head].kind = EVICT & cb[head].done_down)
   | (cb[head].kind = RESIGN & ((cb[head].writing & cb[head].done_down) | (cb[head].checked & cb[head].status = POISON))))
==>
begin
  assert !cb[head].from_fill "retire ahead of its fill";
  switch cb[head].kind
  case READ:
    if cb[head].status = OK then
      if cb[head].expect > 0 & !tampered[2] then
        assert cb[head].ctr > 0 & cb[head].body.version = cb[head].expect & !cb[head].body.bad
          "read returns stale or tampered data as ok";
      end;
    else
      assert tampered[cb[head].line] | tampered[2] "false poison on untampered memory";
    end;
  case WRITE:
    if cb[head].status = OK then
      assert leaf_state = VALID "write commits without its leaf";
      leaf.delta[cb[head].line] := cb[head].ctr - leaf.base;
      leaf_dirty := true;
    else
      assert tampered[2] "write error on untampered memory";
    end;
  else
  end;
  undefine cb[head];
  used[head] := false;
  head := (head + 1) % CB_DEPTH;
  count := count - 1;
end;

-- ENVIRONMENT

ruleset l : line_t do
  rule "tamper with a DRAM line"
    TAMPER & tamper_left
  ==>
  begin
    tamper_left := false;
    tampered[l] := true;
    dram[l].bad := true;
  end;
end;

rule "clk_mc reset alone"
  MC_RESET & reset_left
==>
begin
  reset_left := false;
  cover exists i : slot_t do exists j : slot_t do
    used[j] & older(i, j) & cb[i].kind = READ & cb[i].sent & !cb[i].done_down
    & cb[j].kind = WRITE & cb[j].line = cb[i].line end end
    "clk_mc reset with a read then a write to one line in flight";
  cover count > 0 & cb[head].kind = EVICT & cb[head].sent & !cb[head].done_down
    "clk_mc reset with an evict in flight";
  undefine request_fifo;
  request_count := 0;
  head_beat := 0;
  orphan_head := false;
  undefine response_fifo;
  response_count := 0;
  undefine ack_fifo;
  ack_count := 0;
  partial_valid := false;
  undefine partial;
  mc_outstanding := 0;
  mc_drop := 0;

  -- core side sends again whatever it cannot prove was accepted or answered
  epoch := !epoch;
  for i : slot_t do
    if used[i] & cb[i].sent & !cb[i].done_down then
      cb[i].sent := false;
    end;
  end;
  if node_sent & !node_done_down then
    node_sent := false;
  end;
end;

rule "clk_core reset alone"
  CORE_RESET & reset_left
==>
var
  keep : boolean;
  r : request_t;
begin
  reset_left := false;
  cover head_beat = 1 "clk_core reset inside a dn_req_ write burst";
  cover exists k : queue_count_t do k < request_count & request_fifo[k].write end
    "clk_core reset with a write in the crossing";
  keep := FINISH_BURST & request_count > 0 & head_beat = 1;
  if keep then
    r := request_fifo[0];
  end;
  undefine request_fifo;
  request_count := 0;
  if keep then
    request_fifo[0] := r;
    request_count := 1;
    orphan_head := true;
  else
    head_beat := 0;
  end;
  undefine response_fifo;
  response_count := 0;
  undefine ack_fifo;
  ack_count := 0;
  mc_drop := mc_outstanding;
  clear_engine();
end;

rule "engine idle"
  issued = REQUESTS & !input_valid & count = 0 & request_count = 0 & controller_count = 0
  & response_count = 0 & ack_count = 0 & node_count = 0 & reply_count = 0
  & node_state = NODE_IDLE & done_count = 0
==>
begin
end;

-- INVARIANTS

invariant "bounded lag"
  grants <= CB_DEPTH;

invariant "leaf counters inside the delta range"
  leaf_state != VALID | (leaf.delta[0] <= DELTA_MAX & leaf.delta[1] <= DELTA_MAX);
