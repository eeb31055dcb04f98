-- SIZES AND RULE SWITCHES

const
  CB_DEPTH : 3;
  DELTA_MAX : 1;            -- delta width of one bit
  WRITES : 4;
  REQUESTS : 6;
  QUEUE : 2;
  CTR_MAX : 7;

  TAMPER : true;
  RESIGN_DRAINS : true;     -- a re-sign starts only on an empty buffer

type
  line_t : 0..1;
  slot_t : 0..CB_DEPTH-1;
  ctr_t : 0..CTR_MAX;
  delta_t : 0..DELTA_MAX;
  version_t : 0..WRITES;
  queue_count_t : 0..QUEUE;
  kind_t : enum { READ, WRITE, RESIGN };
  phase_t : enum { LOOKUP, SIGN, ISSUE, WAIT, VERIFY, DONE };
  status_t : enum { OK, POISON, FAILED };
  arrival_t : enum { NONE, READ_A, READ_B, WRITE_A, WRITE_B };

  line_data_t : record
    version : version_t;
    sig : ctr_t;
    bad : boolean;
  end;

  entry_t : record
    kind : kind_t;
    line : line_t;
    phase : phase_t;
    ctr : ctr_t;            -- counter looked up (read), signed (write), old counter (re-sign)
    new_ctr : ctr_t;        -- re-sign
    body : line_data_t;     -- write data, or the line fetched
    copy : line_data_t;     -- read data already returned upstream
    returned : boolean;
    expect : version_t;
    stale : boolean;
    writing : boolean;
    status : status_t;
  end;

  request_t : record
    slot : slot_t;
    line : line_t;
    write : boolean;
    body : line_data_t;
  end;

var
  dram : array [line_t] of line_data_t;
  channel : array [queue_count_t] of request_t;
  channel_count : queue_count_t;

  cb : array [slot_t] of entry_t;
  used : array [slot_t] of boolean;
  head : slot_t;
  count : 0..CB_DEPTH;

  base : ctr_t;
  delta : array [line_t] of delta_t;
  resign_wait : array [line_t] of boolean;
  resign_old : array [line_t] of ctr_t;
  resign_new : ctr_t;

  input_valid : boolean;
  input_write : boolean;
  input_line : line_t;
  input_version : version_t;
  input_expect : version_t;

  issued : 0..REQUESTS;
  writes_issued : 0..WRITES;
  latest : array [line_t] of version_t;
  last_version : array [line_t] of version_t;
  max_sig : array [line_t] of ctr_t;
  tampered : array [line_t] of boolean;
  tamper_left : boolean;
  moved : boolean;

-- BUFFER ORDER

function age(i : slot_t) : 0..CB_DEPTH-1;
begin
  return (i + CB_DEPTH - head) % CB_DEPTH;
end;

function older(j : slot_t; i : slot_t) : boolean;
begin
  return used[j] & age(j) < age(i);
end;

-- An entry is done downstream when it will send nothing more and its last request is
-- accepted (write) or answered (read).
function done_downstream(j : slot_t) : boolean;
begin
  if cb[j].phase = LOOKUP | cb[j].phase = SIGN | cb[j].phase = ISSUE | cb[j].phase = WAIT then
    return false;
  end;
  if cb[j].kind = RESIGN & !cb[j].writing & cb[j].status = OK then
    return false;
  end;
  return true;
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

function pending_lookup() : boolean;
begin
  for j : slot_t do
    if used[j] & cb[j].phase = LOOKUP then
      return true;
    end;
  end;
  return false;
end;

function lookup(l : line_t; i : slot_t; use_age : boolean) : ctr_t;
var
  best : 0..CB_DEPTH;
begin
  best := CB_DEPTH;
  for j : slot_t do
    if used[j] & (!use_age | older(j, i)) & cb[j].kind = WRITE & cb[j].line = l
       & cb[j].phase != LOOKUP & cb[j].status = OK then
      if best = CB_DEPTH then
        best := j;
      elsif age(j) > age(best) then
        best := j;
      end;
    end;
  end;
  if best != CB_DEPTH then
    return cb[best].ctr;
  end;
  return base + delta[l];
end;

function min_delta() : delta_t;
begin
  if delta[0] < delta[1] then
    return delta[0];
  end;
  return delta[1];
end;

function max_counter() : ctr_t;
begin
  if delta[0] > delta[1] then
    return base + delta[0];
  end;
  return base + delta[1];
end;

procedure check_signature(l : line_t; c : ctr_t);
begin
  assert c > max_sig[l] "a counter signs a line twice";
  max_sig[l] := c;
end;

procedure allocate(kind : kind_t; l : line_t; var slot : slot_t);
begin
  slot := (head + count) % CB_DEPTH;
  assert !used[slot] "allocation over a live entry";
  undefine cb[slot];
  used[slot] := true;
  count := count + 1;
  cb[slot].kind := kind;
  cb[slot].line := l;
  cb[slot].returned := false;
  cb[slot].stale := false;
  cb[slot].writing := false;
  cb[slot].status := OK;
end;

-- PIPELINE STEPS

procedure channel_step(k : queue_count_t);
var
  r : request_t;
begin
  r := channel[k];
  for m : queue_count_t do
    if m >= k & m + 1 < channel_count then
      channel[m] := channel[m + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
  moved := true;

  if r.write then
    assert r.body.version >= last_version[r.line] "writes to one line performed out of order";
    last_version[r.line] := r.body.version;
    dram[r.line] := r.body;
  else
    assert used[r.slot] & cb[r.slot].phase = WAIT & cb[r.slot].line = r.line "unexpected read response";
    cb[r.slot].body := dram[r.line];
    cb[r.slot].phase := VERIFY;
    if cb[r.slot].kind = READ & !cb[r.slot].returned then
      cb[r.slot].copy := dram[r.line];
      cb[r.slot].returned := true;
    end;
  end;
end;

procedure retire_step();
var
  e : entry_t;
  replay : boolean;
begin
  if count > 0 then
    if cb[head].phase = DONE then
      moved := true;
      if cb[head].stale then
        -- replay from lookup with every younger entry that took a counter before the change
        for j : slot_t do
          if used[j] & cb[j].stale then
            cb[j].stale := false;
            cb[j].phase := LOOKUP;
            cb[j].status := OK;
          end;
        end;
      else
        e := cb[head];
        switch e.kind
        case READ:
          if e.status = OK then
            if e.expect > 0 then
              assert e.copy.version = e.expect & !e.copy.bad "read returns stale or tampered data as ok";
            end;
          else
            assert tampered[e.line] "false poison on untampered memory";
          end;
        case WRITE:
          delta[e.line] := e.ctr - base;
        case RESIGN:
        end;
        undefine cb[head];
        used[head] := false;
        head := (head + 1) % CB_DEPTH;
        count := count - 1;
      end;
    end;
  end;
end;

procedure verify_step();
var
  good : boolean;
begin
  for i : slot_t do
    if used[i] & cb[i].phase = VERIFY then
      moved := true;
      good := cb[i].ctr = 0 | (!cb[i].body.bad & cb[i].body.sig = cb[i].ctr);
      switch cb[i].kind
      case READ:
        if !good | cb[i].body.version != cb[i].copy.version | cb[i].body.bad != cb[i].copy.bad then
          cb[i].status := POISON;
        end;
        cb[i].phase := DONE;
      case RESIGN:
        if good then
          cb[i].body.sig := cb[i].new_ctr;
          cb[i].body.bad := false;
          cb[i].writing := true;
          cb[i].phase := SIGN;
        else
          assert tampered[cb[i].line] "mac_fail on an untampered re-sign";
          cover true "re-sign over a tampered line";
          cb[i].status := POISON;
          cb[i].phase := DONE;
        end;
      else
        error "verify on a write";
      end;
    end;
  end;
end;

procedure sign_step();
begin
  for i : slot_t do
    if used[i] & cb[i].phase = SIGN then
      moved := true;
      cb[i].phase := ISSUE;
    end;
  end;
end;

procedure issue_step();
var
  chosen : 0..CB_DEPTH;
  write : boolean;
begin
  chosen := CB_DEPTH;
  for i : slot_t do
    if used[i] & cb[i].phase = ISSUE & order_ok(i) then
      if chosen = CB_DEPTH then
        chosen := i;
      elsif age(i) < age(chosen) then
        chosen := i;
      end;
    end;
  end;
  if chosen != CB_DEPTH & channel_count < QUEUE then
    moved := true;
    write := cb[chosen].kind = WRITE | cb[chosen].writing;
    undefine channel[channel_count];
    channel[channel_count].slot := chosen;
    channel[channel_count].line := cb[chosen].line;
    channel[channel_count].write := write;
    if write then
      check_signature(cb[chosen].line, cb[chosen].body.sig);
      channel[channel_count].body := cb[chosen].body;
      cb[chosen].phase := DONE;
    else
      cb[chosen].phase := WAIT;
    end;
    channel_count := channel_count + 1;
  end;
end;

procedure lookup_entry(i : slot_t);
begin
  if cb[i].kind = READ then
    cb[i].ctr := lookup(cb[i].line, i, true);
    cb[i].phase := ISSUE;
  else
    cb[i].ctr := lookup(cb[i].line, i, true) + 1;
    cb[i].body.sig := cb[i].ctr;
    cb[i].body.bad := false;
    cb[i].phase := SIGN;
  end;
end;

procedure lookup_step();
var
  chosen : 0..CB_DEPTH;
  slot : slot_t;
  value : ctr_t;
  m : delta_t;
begin
  -- replays go first, oldest first
  chosen := CB_DEPTH;
  for i : slot_t do
    if used[i] & cb[i].phase = LOOKUP then
      if chosen = CB_DEPTH then
        chosen := i;
      elsif age(i) < age(chosen) then
        chosen := i;
      end;
    end;
  end;
  if chosen != CB_DEPTH then
    moved := true;
    lookup_entry(chosen);
    return;
  end;

  -- re-sign entries go ahead of the write that overflowed
  for l : line_t do
    if resign_wait[l] & (l = 0 | !resign_wait[0]) & count < CB_DEPTH then
      moved := true;
      allocate(RESIGN, l, slot);
      cb[slot].ctr := resign_old[l];
      cb[slot].new_ctr := resign_new;
      cb[slot].phase := ISSUE;
      resign_wait[l] := false;
      undefine resign_old[l];
      if !resign_wait[0] & !resign_wait[1] then
        undefine resign_new;
      end;
      return;
    end;
  end;
  if resign_wait[0] | resign_wait[1] | !input_valid | count = CB_DEPTH then
    return;
  end;

  value := lookup(input_line, 0, false);
  cover value != base + delta[input_line] "forwarded counter";
  if input_write & value + 1 - base > DELTA_MAX then
    m := min_delta();
    if m > 0 then
      cover true "rebase";
      moved := true;
      base := base + m;
      delta[0] := delta[0] - m;
      delta[1] := delta[1] - m;
    elsif !RESIGN_DRAINS | count = 0 then
      cover true "re-sign";
      moved := true;
      resign_new := max_counter() + 1;
      for l : line_t do
        resign_old[l] := base + delta[l];
        resign_wait[l] := true;
        delta[l] := 0;
      end;
      base := resign_new;
      for j : slot_t do
        if used[j] then
          cb[j].stale := true;
        end;
      end;
    end;
    return;
  end;

  moved := true;
  if input_write then
    allocate(WRITE, input_line, slot);
    cb[slot].ctr := value + 1;
    cb[slot].body.version := input_version;
    cb[slot].body.sig := value + 1;
    cb[slot].body.bad := false;
    cb[slot].phase := SIGN;
  else
    allocate(READ, input_line, slot);
    cb[slot].ctr := value;
    cb[slot].expect := input_expect;
    cb[slot].phase := ISSUE;
  end;
  input_valid := false;
  undefine input_write;
  undefine input_line;
  undefine input_version;
  undefine input_expect;
end;

procedure arrival_step(a : arrival_t);
begin
  if a != NONE then
    moved := true;
    input_valid := true;
    input_write := a = WRITE_A | a = WRITE_B;
    if a = READ_A | a = WRITE_A then
      input_line := 0;
    else
      input_line := 1;
    end;
    issued := issued + 1;
    if input_write then
      writes_issued := writes_issued + 1;
      input_version := writes_issued;
      latest[input_line] := writes_issued;
    else
      input_expect := latest[input_line];
    end;
  end;
end;

-- START

startstate "power-up with zero counters"
begin
  for l : line_t do
    dram[l].version := 0;
    dram[l].sig := 0;
    dram[l].bad := true;
    delta[l] := 0;
    resign_wait[l] := false;
    latest[l] := 0;
    last_version[l] := 0;
    max_sig[l] := 0;
    tampered[l] := false;
  end;
  undefine resign_old;
  undefine resign_new;
  undefine channel;
  channel_count := 0;
  undefine cb;
  for i : slot_t do
    used[i] := false;
  end;
  head := 0;
  count := 0;
  base := 0;
  input_valid := false;
  undefine input_write;
  undefine input_line;
  undefine input_version;
  undefine input_expect;
  issued := 0;
  writes_issued := 0;
  tamper_left := TAMPER;
  moved := false;
end;

-- CLOCK

ruleset a : arrival_t; k : 0..QUEUE do
  rule "cycle"
    (a = NONE | (!input_valid & issued < REQUESTS
                 & ((a != WRITE_A & a != WRITE_B) | writes_issued < WRITES)))
    & (k = QUEUE | (k < channel_count
        & forall m : queue_count_t do m >= k | channel[m].line != channel[k].line end))
  ==>
  begin
    if k != QUEUE then
      channel_step(k);
    end;
    retire_step();
    verify_step();
    sign_step();
    issue_step();
    lookup_step();
    arrival_step(a);

    -- with the channel empty nothing outside the pipeline can unblock it
    if !moved & channel_count = 0 & (count > 0 | input_valid | resign_wait[0] | resign_wait[1]) then
      error "pipeline deadlock";
    end;
    moved := false;
  end;
end;

ruleset l : line_t do
  rule "tamper with a DRAM line"
    tamper_left
  ==>
  begin
    tamper_left := false;
    tampered[l] := true;
    dram[l].bad := true;
  end;
end;

invariant "counters inside the delta range"
  delta[0] <= DELTA_MAX & delta[1] <= DELTA_MAX;

invariant "no stale counter use when re-signs drain"
  !RESIGN_DRAINS | forall i : slot_t do !used[i] | !cb[i].stale end;
