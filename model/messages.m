-- Mammoth-CTE message model: requests, commands, completions and metadata of one slice

const
  -- configuration: 0 is two lines of one page in one set with three
  -- requests, 1 adds FLUSH and two core resets with two requests, and 2 is
  -- three pages whose hint entries and vectors compete for two ways of one
  -- cache index
  CONFIG: 0;

  CONTENTION: CONFIG = 2 ? 1 : 0;
  RESETS: CONFIG = 1 ? 1 : 0;
  NLINES: 2 + CONTENTION;
  NKEYS: 1 + 2 * CONTENTION;
  WAYS: 1 + CONTENTION;
  OTHER_TRAFFIC: 1 - CONTENTION;
  MAX_RESETS: 2 * RESETS;
  MAX_FLUSHES: RESETS;
  NREQ: 3 - RESETS;
  REPLAY_DEPTH: 2 + CONTENTION;

  SECTORS: 4;
  INPUT_DEPTH: 2;
  OUT_DEPTH: 2;
  SUBCHANNEL_DEPTH: 3;
  DONE_DEPTH: 2;
  PORT_DEPTH: 2;
  FILL_SLOTS: 2;

  -- rules that the specification did not state, 1 as adopted; set one to 0
  -- to reproduce its counterexample
  RULE_FLUSH_AT_PORT: 1;
  RULE_RESET_AFTER_COMMANDS: 1;
  RULE_PLANNED_RESET: 1;
  RULE_GATE_IN_DRAIN: 1;

  -- rules that the specification states; set one to 0 to see why
  SPEC_JOIN_QUEUED: 1;
  SPEC_MOVE_SOURCE: 1;
  SPEC_DRAIN: 1;
  SPEC_HEAD_ONLY: 1;

type
  line_t: 0..NLINES-1;
  key_t: 0..NKEYS-1;
  slot_t: 0..1;
  sector_t: 0..SECTORS-1;
  cand_t: 0..1;
  len_t: 1..2;
  seq_t: 0..NREQ;
  gen_t: 0..MAX_RESETS;
  port_t: 0..1;
  cway_t: 0..WAYS-1;
  kind_t: enum {HINT, VECTOR};

  nibble_t: record
    way: cand_t;
    len: len_t;
  end;
  hint_t: array[slot_t] of nibble_t;
  vector_t: array[sector_t] of boolean;

  request_t: record
    write: boolean;
    line: line_t;
    len: len_t;
    seq: seq_t;
    fetches: 0..3;
  end;

  op_t: enum {C_READ, C_WRITE, C_MOVE, C_REJECT};
  command_t: record
    op: op_t;
    set: key_t;
    start: sector_t;
    len: len_t;
    dst: sector_t;
    line: line_t;
    version: seq_t;
    epoch: boolean;
    gen: gen_t;
  end;

  done_t: record
    epoch: boolean;
    gen: gen_t;
  end;

  metadata_t: record
    write: boolean;
    kind: kind_t;
    key: key_t;
    hint: hint_t;
    vector: vector_t;
    epoch: boolean;
    gen: gen_t;
  end;

  fill_state_t: enum {INVALID, FILLING, VALID};
  cache_way_t: record
    state: fill_state_t;
    key: key_t;
    dirty: boolean;
    pinned: boolean;
    hint: hint_t;
    vector: vector_t;
  end;

  sector_data_t: record
    valid: boolean;
    line: line_t;
    version: seq_t;
  end;

  placement_t: record
    outcome: enum {FIT, DISPLACE, FAIL};
    way: cand_t;
    blocker: line_t;
    blocker_way: cand_t;
  end;

var
  -- host
  issued: seq_t;
  latest: array[line_t] of seq_t;
  last_page_seq: array[key_t] of seq_t;

  -- slice
  input: array[0..INPUT_DEPTH-1] of request_t;
  input_count: 0..INPUT_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of request_t;
  replay_count: 0..REPLAY_DEPTH;
  cache: array[kind_t] of array[cway_t] of cache_way_t;
  lru: array[kind_t] of cway_t;
  table_valid: boolean;
  table_entry: command_t;
  out: array[0..OUT_DEPTH-1] of command_t;
  out_count: 0..OUT_DEPTH;
  epoch: boolean;
  gen: gen_t;
  clock_on: boolean;
  flush_request: boolean;
  flushing: boolean;
  flushes: 0..1;
  draining: boolean;

  -- crossbar and metadata memory
  crossbar: array[port_t] of array[0..PORT_DEPTH-1] of metadata_t;
  crossbar_count: array[port_t] of 0..PORT_DEPTH;
  response: array[port_t] of array[0..PORT_DEPTH-1] of metadata_t;
  response_count: array[port_t] of 0..PORT_DEPTH;
  memory_hint: array[key_t] of hint_t;
  memory_vector: array[key_t] of vector_t;

  -- subchannel
  pending: array[0..SUBCHANNEL_DEPTH-1] of command_t;
  pending_count: 0..SUBCHANNEL_DEPTH;
  done: array[0..DONE_DEPTH-1] of done_t;
  done_count: 0..DONE_DEPTH;
  sectors: array[key_t] of array[sector_t] of sector_data_t;

-- address map of the model

function page_of(line: line_t): key_t;
begin
  return CONTENTION = 1 ? line : 0;
end;

function slot_of(line: line_t): slot_t;
begin
  return CONTENTION = 1 ? 0 : line;
end;

function line_at(page: key_t; slot: slot_t): line_t;
begin
  return CONTENTION = 1 ? page : slot;
end;

function port_of(kind: kind_t; key: key_t): port_t;
begin
  return kind = HINT ? key % 2 : (key + 1) % 2;
end;

-- slot 0 has candidates 0 and 2, slot 1 has 2 and 3
function candidate(slot: slot_t; way: cand_t): sector_t;
begin
  if slot = 0 then
    return way = 0 ? 0 : 2;
  else
    return way = 0 ? 2 : 3;
  end;
end;

function in_window(start: sector_t; len: len_t; sector: sector_t): boolean;
begin
  return (sector + SECTORS - start) % SECTORS < len;
end;

function overlap(start_a: sector_t; len_a: len_t; start_b: sector_t; len_b: len_t): boolean;
begin
  return exists s: sector_t do in_window(start_a, len_a, s) & in_window(start_b, len_b, s) end;
end;

function window_free(vector: vector_t; start: sector_t; len: len_t): boolean;
begin
  return forall s: sector_t do !in_window(start, len, s) | !vector[s] end;
end;

procedure set_window(var vector: vector_t; start: sector_t; len: len_t; value: boolean);
begin
  for s: sector_t do
    if in_window(start, len, s) then
      vector[s] := value;
    end;
  end;
end;

-- queues

procedure pop_input();
begin
  for i := 0 to INPUT_DEPTH - 2 do
    input[i] := input[i + 1];
  end;
  undefine input[INPUT_DEPTH - 1];
  input_count := input_count - 1;
end;

procedure pop_replay();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay_count := replay_count - 1;
end;

procedure push_out(command: command_t);
begin
  assert out_count < OUT_DEPTH "command port overflow";
  out[out_count] := command;
  out_count := out_count + 1;
end;

procedure push_crossbar(message: metadata_t);
var port: port_t;
begin
  port := port_of(message.kind, message.key);
  assert crossbar_count[port] < PORT_DEPTH "crossbar overflow";
  crossbar[port][crossbar_count[port]] := message;
  crossbar_count[port] := crossbar_count[port] + 1;
end;

procedure remove_pending(index: 0..SUBCHANNEL_DEPTH-1);
begin
  for i := 0 to SUBCHANNEL_DEPTH - 2 do
    if i >= index then
      pending[i] := pending[i + 1];
    end;
  end;
  undefine pending[SUBCHANNEL_DEPTH - 1];
  pending_count := pending_count - 1;
end;

-- cache

function find_way(kind: kind_t; key: key_t; state: fill_state_t): boolean;
begin
  return exists w: cway_t do cache[kind][w].state = state & cache[kind][w].key = key end;
end;

function way_of(kind: kind_t; key: key_t): cway_t;
begin
  for w: cway_t do
    if cache[kind][w].state != INVALID & cache[kind][w].key = key then
      return w;
    end;
  end;
  error "entry not cached";
end;

function needs(request: request_t; kind: kind_t): boolean;
begin
  return kind = HINT | request.write;
end;

function present(request: request_t): boolean;
begin
  return find_way(HINT, page_of(request.line), VALID)
       & (!request.write | find_way(VECTOR, page_of(request.line), VALID));
end;

function missing(request: request_t; kind: kind_t): boolean;
begin
  return needs(request, kind)
       & !find_way(kind, page_of(request.line), VALID)
       & !find_way(kind, page_of(request.line), FILLING);
end;

function filling_count(): 0..2 * WAYS;
var count: 0..2 * WAYS;
begin
  count := 0;
  for k: kind_t do
    for w: cway_t do
      if cache[k][w].state = FILLING then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure touch(kind: kind_t; way: cway_t);
begin
  lru[kind] := (way + 1) % WAYS;
end;

procedure write_back(kind: kind_t; way: cway_t);
var message: metadata_t;
begin
  undefine message;
  message.write := true;
  message.kind := kind;
  message.key := cache[kind][way].key;
  message.epoch := epoch;
  message.gen := gen;
  if kind = HINT then
    message.hint := cache[kind][way].hint;
  else
    message.vector := cache[kind][way].vector;
  end;
  push_crossbar(message);
  cache[kind][way].dirty := false;
end;

procedure evict(kind: kind_t; way: cway_t);
begin
  if cache[kind][way].state = VALID & cache[kind][way].dirty then
    write_back(kind, way);
  end;
  undefine cache[kind][way];
  cache[kind][way].state := INVALID;
end;

-- newest placement: the cached copy, else the last write-back on its way to
-- memory, else memory

function newest_hint(page: key_t): hint_t;
var result: hint_t;
    port: port_t;
begin
  if find_way(HINT, page, VALID) then
    return cache[HINT][way_of(HINT, page)].hint;
  end;
  result := memory_hint[page];
  port := port_of(HINT, page);
  for i := 0 to PORT_DEPTH - 1 do
    if i < crossbar_count[port] then
      if crossbar[port][i].write & crossbar[port][i].kind = HINT & crossbar[port][i].key = page then
        result := crossbar[port][i].hint;
      end;
    end;
  end;
  return result;
end;

function newest_vector(set: key_t): vector_t;
var result: vector_t;
    port: port_t;
begin
  if find_way(VECTOR, set, VALID) then
    return cache[VECTOR][way_of(VECTOR, set)].vector;
  end;
  result := memory_vector[set];
  port := port_of(VECTOR, set);
  for i := 0 to PORT_DEPTH - 1 do
    if i < crossbar_count[port] then
      if crossbar[port][i].write & crossbar[port][i].kind = VECTOR & crossbar[port][i].key = set then
        result := crossbar[port][i].vector;
      end;
    end;
  end;
  return result;
end;

-- placement of a WRITE, with displacement of at most one other line

function place(hint: hint_t; vector: vector_t; slot: slot_t; len: len_t): placement_t;
var result: placement_t;
    cleared: vector_t;
    trial: vector_t;
    other: slot_t;
    other_start: sector_t;
begin
  undefine result;
  cleared := vector;
  set_window(cleared, candidate(slot, hint[slot].way), hint[slot].len, false);

  for k: cand_t do
    if window_free(cleared, candidate(slot, k), len) then
      result.outcome := FIT;
      result.way := k;
      return result;
    end;
  end;

  if CONTENTION = 0 then
    other := 1 - slot;
    other_start := candidate(other, hint[other].way);
    for k: cand_t do
      trial := cleared;
      set_window(trial, other_start, hint[other].len, false);
      set_window(trial, candidate(slot, k), len, true);
      for j: cand_t do
        if isundefined(result.outcome) & window_free(trial, candidate(other, j), hint[other].len) then
          result.outcome := DISPLACE;
          result.way := k;
          result.blocker := line_at(0, other);
          result.blocker_way := j;
        end;
      end;
      if !isundefined(result.outcome) then
        return result;
      end;
    end;
  end;

  result.outcome := FAIL;
  return result;
end;

-- issue

function read_blocks_move(set: key_t; start: sector_t; dst: sector_t; len: len_t): boolean;
begin
  return table_valid & table_entry.set = set
       & ((SPEC_MOVE_SOURCE = 1 & overlap(table_entry.start, table_entry.len, start, len))
          | overlap(table_entry.start, table_entry.len, dst, len));
end;

function can_issue(request: request_t): boolean;
var page: key_t;
    slot: slot_t;
    hint: hint_t;
    plan: placement_t;
    other: slot_t;
begin
  page := page_of(request.line);
  slot := slot_of(request.line);
  if !request.write then
    return !table_valid & out_count < OUT_DEPTH;
  end;

  hint := cache[HINT][way_of(HINT, page)].hint;
  plan := place(hint, cache[VECTOR][way_of(VECTOR, page)].vector, slot, request.len);
  if plan.outcome != DISPLACE then
    return out_count < OUT_DEPTH;
  end;
  other := slot_of(plan.blocker);
  return out_count + 2 <= OUT_DEPTH
       & !read_blocks_move(page, candidate(other, hint[other].way),
                           candidate(other, plan.blocker_way), hint[other].len);
end;

procedure issue(request: request_t);
var page: key_t;
    slot: slot_t;
    hint_way: cway_t;
    vector_way: cway_t;
    plan: placement_t;
    other: slot_t;
    command: command_t;
begin
  page := page_of(request.line);
  slot := slot_of(request.line);
  hint_way := way_of(HINT, page);
  touch(HINT, hint_way);

  assert request.seq > last_page_seq[page] "commands out of request order";
  last_page_seq[page] := request.seq;

  undefine command;
  command.set := page;
  command.line := request.line;
  command.epoch := epoch;
  command.gen := gen;
  command.start := candidate(slot, cache[HINT][hint_way].hint[slot].way);
  command.len := cache[HINT][hint_way].hint[slot].len;

  if !request.write then
    command.op := C_READ;
    command.version := latest[request.line];
    table_valid := true;
    table_entry := command;
    push_out(command);
    return;
  end;

  vector_way := way_of(VECTOR, page);
  touch(VECTOR, vector_way);
  plan := place(cache[HINT][hint_way].hint, cache[VECTOR][vector_way].vector, slot, request.len);

  if plan.outcome = FAIL then
    command.op := C_REJECT;
    push_out(command);
    return;
  end;

  set_window(cache[VECTOR][vector_way].vector,
             candidate(slot, cache[HINT][hint_way].hint[slot].way),
             cache[HINT][hint_way].hint[slot].len, false);

  if plan.outcome = DISPLACE then
    other := slot_of(plan.blocker);
    undefine command;
    command.op := C_MOVE;
    command.set := page;
    command.line := plan.blocker;
    command.start := candidate(other, cache[HINT][hint_way].hint[other].way);
    command.len := cache[HINT][hint_way].hint[other].len;
    command.dst := candidate(other, plan.blocker_way);
    command.epoch := epoch;
    command.gen := gen;
    push_out(command);
    set_window(cache[VECTOR][vector_way].vector, command.start, command.len, false);
    set_window(cache[VECTOR][vector_way].vector, command.dst, command.len, true);
    cache[HINT][hint_way].hint[other].way := plan.blocker_way;
  end;

  set_window(cache[VECTOR][vector_way].vector, candidate(slot, plan.way), request.len, true);
  cache[HINT][hint_way].hint[slot].way := plan.way;
  cache[HINT][hint_way].hint[slot].len := request.len;
  cache[HINT][hint_way].dirty := true;
  cache[VECTOR][vector_way].dirty := true;

  undefine command;
  command.op := C_WRITE;
  command.set := page;
  command.line := request.line;
  command.start := candidate(slot, plan.way);
  command.len := request.len;
  command.version := request.seq;
  command.epoch := epoch;
  command.gen := gen;
  push_out(command);
  latest[request.line] := request.seq;
end;

procedure unpin();
begin
  for k: kind_t do
    for w: cway_t do
      if cache[k][w].state != INVALID then
        cache[k][w].pinned := false;
      end;
    end;
  end;
end;

function must_join(request: request_t): boolean;
begin
  return !present(request)
       | exists i: 0..REPLAY_DEPTH-1 do
           SPEC_JOIN_QUEUED = 1 & i < replay_count & page_of(replay[i].line) = page_of(request.line)
         end;
end;

-- subchannel: overlapping commands keep issue order, except that a MOVE may
-- pass an earlier READ

function touches(a: command_t; b: command_t): boolean;
begin
  if a.op = C_REJECT | b.op = C_REJECT | a.set != b.set then
    return false;
  end;
  return overlap(a.start, a.len, b.start, b.len)
       | (a.op = C_MOVE & overlap(a.dst, a.len, b.start, b.len))
       | (b.op = C_MOVE & overlap(a.start, a.len, b.dst, b.len))
       | (a.op = C_MOVE & b.op = C_MOVE & overlap(a.dst, a.len, b.dst, b.len));
end;

function executable(index: 0..SUBCHANNEL_DEPTH-1): boolean;
begin
  return forall j: 0..SUBCHANNEL_DEPTH-1 do
    j >= index
    | !touches(pending[j], pending[index])
    | (pending[index].op = C_MOVE & pending[j].op = C_READ)
  end;
end;

function old_traffic(): boolean;
begin
  return (exists i: 0..SUBCHANNEL_DEPTH-1 do
            i < pending_count & pending[i].op = C_READ & pending[i].gen != gen end)
       | (exists i: 0..DONE_DEPTH-1 do i < done_count & done[i].gen != gen end)
       | (exists p: port_t do exists i: 0..PORT_DEPTH-1 do
            i < response_count[p] & response[p][i].gen != gen end end);
end;

function busy(): boolean;
begin
  return input_count > 0 | replay_count > 0 | table_valid | filling_count() > 0
       | flushing | flush_request | out_count > 0
       | (RULE_GATE_IN_DRAIN = 1 & draining);
end;

function dirty(): boolean;
begin
  return exists k: kind_t do exists w: cway_t do
    cache[k][w].state = VALID & cache[k][w].dirty end end;
end;

function write_back_in_crossbar(): boolean;
begin
  return exists p: port_t do exists i: 0..PORT_DEPTH-1 do
    i < crossbar_count[p] & crossbar[p][i].write end end;
end;

-- start: any consistent placement of the lines

ruleset way0: cand_t; len0: len_t; way1: cand_t; len1: len_t do
startstate "placement"
var hint: hint_t;
begin
  undefine input;
  undefine replay;
  undefine cache;
  undefine table_entry;
  undefine out;
  undefine crossbar;
  undefine response;
  undefine pending;
  undefine done;
  undefine sectors;

  issued := 0;
  for l: line_t do latest[l] := 0; end;
  for k: key_t do last_page_seq[k] := 0; end;
  input_count := 0;
  replay_count := 0;
  for k: kind_t do
    lru[k] := 0;
    for w: cway_t do cache[k][w].state := INVALID; end;
  end;
  table_valid := false;
  out_count := 0;
  epoch := false;
  gen := 0;
  clock_on := false;
  flush_request := false;
  flushing := false;
  flushes := 0;
  draining := false;
  for p: port_t do
    crossbar_count[p] := 0;
    response_count[p] := 0;
  end;
  pending_count := 0;
  done_count := 0;

  -- the contention model starts from the home placement only
  if CONTENTION = 1 then
    hint[0].way := 0;
    hint[0].len := 1;
  else
    hint[0].way := way0;
    hint[0].len := len0;
  end;
  hint[1].way := CONTENTION = 1 ? 0 : way1;
  hint[1].len := CONTENTION = 1 ? 1 : len1;
  if overlap(candidate(0, hint[0].way), hint[0].len, candidate(1, hint[1].way), hint[1].len) then
    for slot: slot_t do
      hint[slot].way := 0;
      hint[slot].len := 1;
    end;
  end;
  for page: key_t do
    memory_hint[page] := hint;
    if CONTENTION = 1 then
      undefine memory_hint[page][1];
    end;
    for s: sector_t do
      memory_vector[page][s] := false;
      sectors[page][s].valid := false;
    end;
    for slot: slot_t do
      if CONTENTION = 0 | slot = 0 then
        set_window(memory_vector[page], candidate(slot, hint[slot].way), hint[slot].len, true);
        for s: sector_t do
          if in_window(candidate(slot, hint[slot].way), hint[slot].len, s) then
            sectors[page][s].valid := true;
            sectors[page][s].line := line_at(page, slot);
            sectors[page][s].version := 0;
          end;
        end;
      end;
    end;
  end;
end;
end;

-- host

ruleset write: boolean; line: line_t; len: len_t do
rule "request"
  issued < NREQ & !draining & input_count < INPUT_DEPTH
  & (!write -> len = 1)
  & (CONTENTION = 0 | issued = line)
==>
begin
  issued := issued + 1;
  undefine input[input_count];
  input[input_count].write := write;
  input[input_count].line := line;
  input[input_count].seq := issued;
  input[input_count].fetches := 0;
  if write then
    input[input_count].len := len;
  end;
  input_count := input_count + 1;
  clock_on := true;
end;
end;

-- slice: lookup, replay and miss handler

rule "lookup"
  clock_on & input_count > 0 & !flushing
  & (must_join(input[0]) ? replay_count < REPLAY_DEPTH : can_issue(input[0]))
==>
begin
  if must_join(input[0]) then
    replay[replay_count] := input[0];
    replay_count := replay_count + 1;
  else
    issue(input[0]);
  end;
  pop_input();
end;

rule "replay"
  clock_on & replay_count > 0 & present(replay[0]) & can_issue(replay[0])
==>
begin
  issue(replay[0]);
  pop_replay();
  unpin();
end;

-- victim: an invalid way, else the LRU way, else the other one, never a
-- pinned way; WAYS means none
function victim(kind: kind_t): 0..WAYS;
begin
  for w: cway_t do
    if cache[kind][w].state = INVALID then
      return w;
    end;
  end;
  if cache[kind][lru[kind]].state = VALID
     & (SPEC_HEAD_ONLY = 0 | !cache[kind][lru[kind]].pinned) then
    return lru[kind];
  end;
  for w: cway_t do
    if cache[kind][w].state = VALID & (SPEC_HEAD_ONLY = 0 | !cache[kind][w].pinned) then
      return w;
    end;
  end;
  return WAYS;
end;

-- room in the crossbar for the fetch and the victim's write-back
function fetch_fits(kind: kind_t; key: key_t): boolean;
var way: 0..WAYS;
    need: array[port_t] of 0..2;
begin
  way := victim(kind);
  if way = WAYS then
    return true;
  end;
  for p: port_t do need[p] := 0; end;
  need[port_of(kind, key)] := 1;
  if cache[kind][way].state = VALID & cache[kind][way].dirty then
    need[port_of(kind, cache[kind][way].key)] := need[port_of(kind, cache[kind][way].key)] + 1;
  end;
  return forall p: port_t do crossbar_count[p] + need[p] <= PORT_DEPTH end;
end;

ruleset index: 0..REPLAY_DEPTH-1; kind: kind_t do
rule "fetch"
  clock_on & index < replay_count
  & (SPEC_HEAD_ONLY = 1 -> index = 0)
  & missing(replay[index], kind)
  & filling_count() < FILL_SLOTS
  & fetch_fits(kind, page_of(replay[index].line))
==>
var key: key_t;
    way: 0..WAYS;
    message: metadata_t;
begin
  key := page_of(replay[index].line);
  way := victim(kind);
  assert way < WAYS "no victim for the head of the replay queue";

  evict(kind, way);
  cache[kind][way].state := FILLING;
  cache[kind][way].key := key;
  cache[kind][way].dirty := false;
  cache[kind][way].pinned := SPEC_HEAD_ONLY = 1;
  touch(kind, way);

  assert replay[index].fetches < (replay[index].write ? 2 : 1)
         "a fill was evicted before its request used it";
  replay[index].fetches := replay[index].fetches + 1;

  undefine message;
  message.write := false;
  message.kind := kind;
  message.key := key;
  message.epoch := epoch;
  message.gen := gen;
  push_crossbar(message);
end;
end;

-- another page's miss takes the way, which can happen only while that
-- page's request is the head, so never while one of ours is
ruleset kind: kind_t; way: cway_t do
rule "other traffic evicts"
  OTHER_TRAFFIC = 1 & clock_on & replay_count = 0
  & cache[kind][way].state = VALID & !cache[kind][way].pinned
  & crossbar_count[port_of(kind, cache[kind][way].key)] < PORT_DEPTH
==>
begin
  evict(kind, way);
end;
end;

-- metadata memory and responses

ruleset port: port_t do
rule "memory takes request"
  crossbar_count[port] > 0
  & (!crossbar[port][0].write -> response_count[port] < PORT_DEPTH)
==>
var message: metadata_t;
begin
  message := crossbar[port][0];
  for i := 0 to PORT_DEPTH - 2 do
    crossbar[port][i] := crossbar[port][i + 1];
  end;
  undefine crossbar[port][PORT_DEPTH - 1];
  crossbar_count[port] := crossbar_count[port] - 1;

  if message.write then
    if message.kind = HINT then
      memory_hint[message.key] := message.hint;
    else
      memory_vector[message.key] := message.vector;
    end;
  else
    if message.kind = HINT then
      message.hint := memory_hint[message.key];
    else
      message.vector := memory_vector[message.key];
    end;
    response[port][response_count[port]] := message;
    response_count[port] := response_count[port] + 1;
  end;
end;

rule "fill"
  response_count[port] > 0
==>
var message: metadata_t;
    way: cway_t;
begin
  message := response[port][0];
  for i := 0 to PORT_DEPTH - 2 do
    response[port][i] := response[port][i + 1];
  end;
  undefine response[port][PORT_DEPTH - 1];
  response_count[port] := response_count[port] - 1;

  if !clock_on then
    error "metadata response at a stopped slice";
  end;
  -- during the drain window a response may carry either epoch, and is
  -- dropped because nothing can have been fetched since the reset
  if draining | (SPEC_DRAIN = 0 & message.gen != gen & !find_way(message.kind, message.key, FILLING)) then
    assert message.gen != gen "fetch issued in the drain window";
  else
    assert message.gen = gen "response from before the reset after the drain window";
    assert message.epoch = epoch "response of the other epoch";
    assert find_way(message.kind, message.key, FILLING) "fill that no way expects";
    way := way_of(message.kind, message.key);
    cache[message.kind][way].state := VALID;
    if message.kind = HINT then
      cache[message.kind][way].hint := message.hint;
    else
      cache[message.kind][way].vector := message.vector;
    end;
  end;
end;
end;

-- command port and subchannel

rule "command transfer"
  out_count > 0 & pending_count < SUBCHANNEL_DEPTH
==>
begin
  pending[pending_count] := out[0];
  pending_count := pending_count + 1;
  for i := 0 to OUT_DEPTH - 2 do
    out[i] := out[i + 1];
  end;
  undefine out[OUT_DEPTH - 1];
  out_count := out_count - 1;
end;

ruleset index: 0..SUBCHANNEL_DEPTH-1 do
rule "subchannel executes"
  index < pending_count & executable(index)
  & (pending[index].op = C_READ -> done_count < DONE_DEPTH)
==>
var command: command_t;
    copy: array[sector_t] of sector_data_t;
    set: key_t;
begin
  command := pending[index];
  remove_pending(index);
  set := command.set;

  switch command.op
  case C_READ:
    for s: sector_t do
      if in_window(command.start, command.len, s) then
        assert sectors[set][s].valid & sectors[set][s].line = command.line
             & sectors[set][s].version = command.version "READ returns stale data";
      end;
    end;
    done[done_count].epoch := command.epoch;
    done[done_count].gen := command.gen;
    done_count := done_count + 1;
  case C_WRITE:
    for s: sector_t do
      if in_window(command.start, command.len, s) then
        sectors[set][s].valid := true;
        sectors[set][s].line := command.line;
        sectors[set][s].version := command.version;
      end;
    end;
  case C_MOVE:
    copy := sectors[set];
    for i: 0..1 do
      if i < command.len then
        sectors[set][(command.dst + i) % SECTORS] := copy[(command.start + i) % SECTORS];
      end;
    end;
  case C_REJECT:
  end;
end;
end;

rule "completion"
  done_count > 0
==>
var completion: done_t;
begin
  completion := done[0];
  for i := 0 to DONE_DEPTH - 2 do
    done[i] := done[i + 1];
  end;
  undefine done[DONE_DEPTH - 1];
  done_count := done_count - 1;

  -- a completion from before the reset may reach a gated slice in the drain
  -- window, where it is lost, which is the same as dropping it
  if !clock_on then
    assert completion.gen != gen "completion at a stopped slice";
  elsif completion.epoch = epoch & table_valid then
    assert completion.gen = gen "completion from before the reset freed a new READ";
    table_valid := false;
    undefine table_entry;
  else
    assert completion.gen != gen "completion with no outstanding READ";
    assert draining | SPEC_DRAIN = 0 "completion from before the reset after the drain window";
  end;
end;

-- clock gate

rule "gate closes"
  clock_on & !busy()
==>
begin
  clock_on := false;
end;

-- FLUSH from the ring

rule "ring writes FLUSH"
  flushes < MAX_FLUSHES & !flush_request & !flushing
==>
begin
  flushes := flushes + 1;
  flush_request := true;
  clock_on := true;
end;

rule "FLUSH starts"
  clock_on & flush_request
==>
begin
  flush_request := false;
  flushing := true;
end;

ruleset kind: kind_t; way: cway_t do
rule "FLUSH writes back"
  clock_on & flushing & replay_count = 0
  & cache[kind][way].state = VALID & cache[kind][way].dirty
  & crossbar_count[port_of(kind, cache[kind][way].key)] < PORT_DEPTH
==>
begin
  write_back(kind, way);
end;
end;

rule "FLUSH ends"
  clock_on & flushing & replay_count = 0 & !dirty()
  & (RULE_FLUSH_AT_PORT = 1 -> !write_back_in_crossbar())
==>
begin
  flushing := false;
end;

-- planned core reset: the host has stopped and a FLUSH has ended
-- An unplanned reset also clears the input and replay queues, which this
-- model does only in its variant.

rule "core reset"
  gen < MAX_RESETS
  & (RULE_PLANNED_RESET = 1 -> input_count = 0 & replay_count = 0
                               & !flushing & !flush_request & !dirty())
  & (RULE_FLUSH_AT_PORT = 1 -> !write_back_in_crossbar())
  & (RULE_RESET_AFTER_COMMANDS = 1 -> out_count = 0)
==>
begin
  gen := gen + 1;
  epoch := !epoch;
  table_valid := false;
  undefine table_entry;
  out_count := 0;
  undefine out;
  for k: kind_t do
    lru[k] := 0;
    for w: cway_t do
      undefine cache[k][w];
      cache[k][w].state := INVALID;
    end;
  end;
  for p: port_t do
    crossbar_count[p] := 0;
  end;
  undefine crossbar;
  input_count := 0;
  undefine input;
  replay_count := 0;
  undefine replay;
  flushing := false;
  flush_request := false;
  draining := true;
  clock_on := true;
end;

rule "drain window ends"
  draining & (SPEC_DRAIN = 1 -> !old_traffic())
==>
begin
  draining := false;
end;

-- ownership: the newest placement of the set has disjoint windows and the
-- vector marks exactly their sectors
function owned(set: key_t; s: sector_t): boolean;
var hint: hint_t;
begin
  hint := newest_hint(set);
  return exists slot: slot_t do
    (CONTENTION = 0 | slot = 0)
    & in_window(candidate(slot, hint[slot].way), hint[slot].len, s)
  end;
end;

function disjoint(set: key_t): boolean;
var hint: hint_t;
begin
  if CONTENTION = 1 then
    return true;
  end;
  hint := newest_hint(set);
  return !overlap(candidate(0, hint[0].way), hint[0].len, candidate(1, hint[1].way), hint[1].len);
end;

function marked(set: key_t; s: sector_t): boolean;
var vector: vector_t;
begin
  vector := newest_vector(set);
  return vector[s];
end;

-- ownership: the newest placement of the set has disjoint windows and the
-- vector marks exactly their sectors
invariant "ownership"
  forall set: key_t do
    disjoint(set) & forall s: sector_t do marked(set, s) = owned(set, s) end
  end;

liveness "every request gets its command"
  input_count = 0 & replay_count = 0 & out_count = 0;
