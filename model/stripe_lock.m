const
  DESCRIPTORS: 5;
  STRIPES: 4;
  STEPS: 2;
  ENTRIES: 3;
  SEQUENCES: 8;

  -- make model clears each rule once, and that run must fail
  AGE_RULE: true;
  REQUEST_ONCE: true;
  SEQUENCE_WINDOW: true;

type
  desc_t: 0..DESCRIPTORS-1;
  count_t: 0..DESCRIPTORS;
  stripe_t: 0..STRIPES-1;
  step_t: 0..STEPS-1;
  steps_t: 0..STEPS;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..SEQUENCES-1;
  source_t: 0..1;

  -- 0 is the data before the case, d + 1 the data written by descriptor d
  value_t: 0..DESCRIPTORS;

  case_t: enum { CROSSED, SWAP, WITHIN, AGE, WINDOW };

  step_plan_t: record
    dst: stripe_t;
    low: stripe_t;
    high: stripe_t;
  end;

  desc_plan_t: record
    steps: steps_t;
    step: array [step_t] of step_plan_t;
  end;

  step_state_t: enum { S_IDLE, S_ASK, S_READ, S_WRITE, S_DONE };
  phase_t: enum { QUEUED, RUNNING, FINISHED };
  answer_t: enum { NO_ANSWER, GRANT, RETRY };

  entry_rec_t: record
    valid: boolean;
    stripe: stripe_t;
    exclusive: boolean;
    holders: count_t;
  end;

  handle_t: record
    dst_valid: boolean;
    dst: entry_t;
    src_valid: array [source_t] of boolean;
    src: array [source_t] of entry_t;
  end;

  data_msg_t: record
    valid: boolean;
    value: value_t;
  end;

  completion_slot_t: record
    valid: boolean;
    desc: desc_t;
  end;

var
  -- the case, fixed at the start state
  descriptors: count_t;
  channels: 1..4;
  sequences: 2..SEQUENCES;
  plan: array [desc_t] of desc_plan_t;
  expect_read: array [desc_t] of array [step_t] of array [source_t] of value_t;
  expect_final: array [stripe_t] of value_t;

  -- DRAM
  data: array [stripe_t] of value_t;
  prior: array [stripe_t] of value_t;

  -- planner, one channel per running descriptor
  phase: array [desc_t] of phase_t;
  step_state: array [desc_t] of array [step_t] of step_state_t;
  reads_due: array [desc_t] of array [step_t] of 0..2;
  seq: array [desc_t] of seq_t;

  -- messages, one slot per kind, sender and step
  msg_request: array [desc_t] of boolean;
  msg_answer: array [desc_t] of answer_t;
  msg_release_src: array [desc_t] of array [step_t] of boolean;
  msg_release_dst: array [desc_t] of array [step_t] of boolean;
  msg_read: array [desc_t] of array [step_t] of array [source_t] of boolean;
  msg_data: array [desc_t] of array [step_t] of array [source_t] of data_msg_t;
  msg_write: array [desc_t] of array [step_t] of boolean;
  msg_response: array [desc_t] of array [step_t] of boolean;
  msg_done: array [desc_t] of boolean;

  -- lock table and age intervals
  entry: array [entry_t] of entry_rec_t;
  handle: array [desc_t] of array [step_t] of handle_t;
  granted: array [desc_t] of steps_t;
  in_flight: array [desc_t] of boolean;

  -- completion order
  completion_slot: array [seq_t] of completion_slot_t;
  head: seq_t;
  next_seq: seq_t;
  started: count_t;
  retired: count_t;

-- helpers on the case

function last_source(d: desc_t; k: step_t): source_t;
begin
  if plan[d].step[k].low = plan[d].step[k].high then
    return 0;
  end;
  return 1;
end;

function source_stripe(d: desc_t; k: step_t; j: source_t): stripe_t;
begin
  if j = 0 then
    return plan[d].step[k].low;
  end;
  return plan[d].step[k].high;
end;

function last_step(d: desc_t): step_t;
begin
  return plan[d].steps - 1;
end;

-- A read by d of a stripe that d itself has written sees the data from
-- before d. The source and destination bytes of one descriptor never
-- overlap, and here a stripe stands for all of its bytes.
function observe(var memory: array [stripe_t] of value_t; var before: array [stripe_t] of value_t; d: desc_t; s: stripe_t): value_t;
begin
  if memory[s] = d + 1 then
    return before[s];
  end;
  return memory[s];
end;

procedure store(var memory: array [stripe_t] of value_t; var before: array [stripe_t] of value_t; d: desc_t; s: stripe_t);
begin
  if memory[s] != d + 1 then
    before[s] := memory[s];
  end;
  memory[s] := d + 1;
end;

procedure add_step(d: desc_t; dst: stripe_t; low: stripe_t; high: stripe_t);
begin
  plan[d].step[plan[d].steps].dst := dst;
  plan[d].step[plan[d].steps].low := low;
  plan[d].step[plan[d].steps].high := high;
  plan[d].steps := plan[d].steps + 1;
end;

procedure load_case(c: case_t);
begin
  for d: desc_t do
    plan[d].steps := 0;
  end;
  channels := 4;
  sequences := 8;
  switch c
  case CROSSED:
    -- x copies stripe 1 to 0 while y copies 0 to 1
    descriptors := 2;
    add_step(0, 0, 1, 1);
    add_step(1, 1, 0, 0);
  case SWAP:
    -- a, b and c (0, 1, 2) rotated through t (3)
    descriptors := 4;
    add_step(0, 3, 0, 0);
    add_step(1, 0, 1, 1);
    add_step(2, 1, 2, 2);
    add_step(3, 2, 3, 3);
  case WITHIN:
    -- a copy within stripe 0, then a crossed pair through it
    descriptors := 3;
    add_step(0, 0, 0, 0);
    add_step(1, 1, 0, 0);
    add_step(2, 0, 1, 1);
  case AGE:
    -- two steps, the second fed by two stripes, with younger writers of its sources
    descriptors := 3;
    add_step(0, 2, 0, 0);
    add_step(0, 3, 0, 1);
    add_step(1, 1, 2, 2);
    add_step(2, 0, 3, 3);
  case WINDOW:
    -- two channels and four sequence numbers: one slow descriptor, then a run
    descriptors := 5;
    channels := 2;
    sequences := 4;
    add_step(0, 1, 0, 0);
    add_step(1, 3, 2, 2);
    add_step(2, 3, 2, 2);
    add_step(3, 3, 2, 2);
    add_step(4, 3, 2, 2);
  end;
end;

-- execution in arrival order
procedure compute_expectation();
var
  memory: array [stripe_t] of value_t;
  before: array [stripe_t] of value_t;
begin
  for s: stripe_t do
    memory[s] := 0;
    before[s] := 0;
  end;
  for d: desc_t do
    if d < descriptors then
      for k: step_t do
        if k < plan[d].steps then
          for j: source_t do
            if j <= last_source(d, k) then
              expect_read[d][k][j] := observe(memory, before, d, source_stripe(d, k, j));
            end;
          end;
          store(memory, before, d, plan[d].step[k].dst);
        end;
      end;
    end;
  end;
  for s: stripe_t do
    expect_final[s] := memory[s];
  end;
end;

-- age rule

function age(d: desc_t): seq_t;
begin
  return (seq[d] + SEQUENCES - head) % sequences;
end;

function older_blocks(e: desc_t; dst: stripe_t; low: stripe_t; high: stripe_t): boolean;
var
  dst_next: stripe_t;
  dst_last: stripe_t;
  src_next: stripe_t;
  src_last: stripe_t;
begin
  dst_last := plan[e].step[last_step(e)].dst;
  src_last := plan[e].step[last_step(e)].high;
  if granted[e] < plan[e].steps then
    dst_next := plan[e].step[granted[e]].dst;
    if dst_next <= dst & dst <= dst_last then
      return true;
    end;
    if low <= dst_last & dst_next <= high then
      return true;
    end;
  end;
  if granted[e] = 0 then
    src_next := plan[e].step[0].low;
  else
    src_next := plan[e].step[granted[e] - 1].high;
  end;
  return src_next <= dst & dst <= src_last;
end;

function age_blocked(d: desc_t; k: step_t): boolean;
begin
  for e: desc_t do
    if e != d & in_flight[e] then
      if age(e) < age(d) then
        if older_blocks(e, plan[d].step[k].dst, plan[d].step[k].low, plan[d].step[k].high) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- lock table lookups, all of one step's sequence in one message

function find_entry(s: stripe_t): 0..ENTRIES;
begin
  for i: entry_t do
    if entry[i].valid & entry[i].stripe = s then
      return i;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for i: entry_t do
    if !entry[i].valid then
      return i;
    end;
  end;
  return ENTRIES;
end;

procedure give_back(i: entry_t);
begin
  assert entry[i].valid "release of a free entry";
  assert entry[i].holders > 0 "release below zero holders";
  entry[i].holders := entry[i].holders - 1;
  if entry[i].holders = 0 then
    entry[i].valid := false;
    undefine entry[i].stripe;
    undefine entry[i].exclusive;
  end;
end;

procedure take(i: entry_t; s: stripe_t; exclusive: boolean);
begin
  if entry[i].valid then
    entry[i].holders := entry[i].holders + 1;
  else
    entry[i].valid := true;
    entry[i].stripe := s;
    entry[i].exclusive := exclusive;
    entry[i].holders := 1;
  end;
end;

-- one lookup: returns the entry taken, or ENTRIES when the lookup fails
function lookup(s: stripe_t; exclusive: boolean): 0..ENTRIES;
var
  hit: 0..ENTRIES;
  free: 0..ENTRIES;
begin
  hit := find_entry(s);
  if hit != ENTRIES then
    if exclusive | entry[hit].exclusive then
      cover "a lookup meets a held stripe" true;
      return ENTRIES;
    end;
    return hit;
  end;
  free := free_entry();
  cover "a lookup finds the table full" free = ENTRIES;
  return free;
end;

procedure clear_handle(var h: handle_t);
begin
  h.dst_valid := false;
  undefine h.dst;
  for j: source_t do
    h.src_valid[j] := false;
    undefine h.src[j];
  end;
end;

procedure undo(var h: handle_t);
begin
  if h.dst_valid then
    give_back(h.dst);
  end;
  for j: source_t do
    if h.src_valid[j] then
      give_back(h.src[j]);
    end;
  end;
  clear_handle(h);
end;

-- returns true when every lookup of the step has succeeded
function lookup_sequence(d: desc_t; k: step_t): boolean;
var
  i: 0..ENTRIES;
  s: stripe_t;
  wanted: boolean;
begin
  alias h: handle[d][k] do

    -- destination, exclusive
    i := lookup(plan[d].step[k].dst, true);
    if i = ENTRIES then
      return false;
    end;
    take(i, plan[d].step[k].dst, true);
    h.dst_valid := true;
    h.dst := i;

    -- sources, shared
    for j: source_t do
      s := source_stripe(d, k, j);
      wanted := j <= last_source(d, k);
      if REQUEST_ONCE & s = plan[d].step[k].dst then
        wanted := false;
      end;
      if wanted then
        i := lookup(s, false);
        if i = ENTRIES then
          return false;
        end;
        take(i, s, false);
        h.src_valid[j] := true;
        h.src[j] := i;
      end;
    end;
  end;
  return true;
end;

-- ownership: rights held by the planner's steps

function writes(d: desc_t; k: step_t; s: stripe_t): boolean;
begin
  return (step_state[d][k] = S_READ | step_state[d][k] = S_WRITE) & plan[d].step[k].dst = s;
end;

function reads(d: desc_t; k: step_t; s: stripe_t): boolean;
begin
  return step_state[d][k] = S_READ & plan[d].step[k].low <= s & s <= plan[d].step[k].high;
end;

function ownership_holds(): boolean;
var
  writers: 0..DESCRIPTORS * STEPS;
  readers: 0..DESCRIPTORS * STEPS;
begin
  for s: stripe_t do
    writers := 0;
    readers := 0;
    for d: desc_t do
      for k: step_t do
        if writes(d, k, s) then
          writers := writers + 1;
        elsif reads(d, k, s) then
          readers := readers + 1;
        end;
      end;
    end;
    if writers > 1 | (writers = 1 & readers > 0) then
      return false;
    end;
  end;
  return true;
end;

-- start states, one per case

ruleset c: case_t do
  startstate "case"
  begin
    undefine plan;
    load_case(c);
    undefine expect_read;
    compute_expectation();

    for s: stripe_t do
      data[s] := 0;
      prior[s] := 0;
    end;

    for d: desc_t do
      phase[d] := QUEUED;
      undefine seq[d];
      granted[d] := 0;
      in_flight[d] := false;
      msg_request[d] := false;
      msg_answer[d] := NO_ANSWER;
      msg_done[d] := false;
      for k: step_t do
        step_state[d][k] := S_IDLE;
        reads_due[d][k] := 0;
        msg_release_src[d][k] := false;
        msg_release_dst[d][k] := false;
        msg_write[d][k] := false;
        msg_response[d][k] := false;
        clear_handle(handle[d][k]);
        for j: source_t do
          msg_read[d][k][j] := false;
          msg_data[d][k][j].valid := false;
          undefine msg_data[d][k][j].value;
        end;
      end;
    end;

    for i: entry_t do
      entry[i].valid := false;
      undefine entry[i].stripe;
      undefine entry[i].exclusive;
      entry[i].holders := 0;
    end;

    for q: seq_t do
      completion_slot[q].valid := false;
      undefine completion_slot[q].desc;
    end;
    head := 0;
    next_seq := 0;
    started := 0;
    retired := 0;
  end;
end;

-- planner

function sum_running(): count_t;
var
  n: count_t;
begin
  n := 0;
  for d: desc_t do
    if phase[d] = RUNNING then
      n := n + 1;
    end;
  end;
  return n;
end;

rule "start the next descriptor on an idle channel"
  started < descriptors &
  sum_running() < channels &
  (!SEQUENCE_WINDOW | started - retired < sequences)
==>
begin
  phase[started] := RUNNING;
  seq[started] := next_seq;
  in_flight[started] := true;
  next_seq := (next_seq + 1) % sequences;
  started := started + 1;
end;


ruleset d: desc_t; k: step_t do
  rule "request the locks of the next step"
    phase[d] = RUNNING & k < plan[d].steps & step_state[d][k] = S_IDLE &
    (k = 0 | step_state[d][k - 1] = S_WRITE | step_state[d][k - 1] = S_DONE) &
    !exists m: step_t do m < k & step_state[d][m] = S_IDLE end &
    !exists m: step_t do step_state[d][m] = S_ASK end
  ==>
  begin
    assert !msg_request[d] "request slot busy";
    msg_request[d] := true;
    step_state[d][k] := S_ASK;
  end;
end;

ruleset d: desc_t do
  rule "planner takes the lock answer"
    msg_answer[d] != NO_ANSWER
  ==>
  var
    k: step_t;
  begin
    assert exists m: step_t do step_state[d][m] = S_ASK end "lock answer without a request";
    for m: step_t do
      if step_state[d][m] = S_ASK then
        k := m;
      end;
    end;
    if msg_answer[d] = GRANT then
      step_state[d][k] := S_READ;
      reads_due[d][k] := last_source(d, k) + 1;
      for j: source_t do
        if j <= last_source(d, k) then
          msg_read[d][k][j] := true;
        end;
      end;
    else
      step_state[d][k] := S_IDLE;
    end;
    msg_answer[d] := NO_ANSWER;
  end;
end;

ruleset d: desc_t; k: step_t; j: source_t do
  rule "planner takes a read beat"
    msg_data[d][k][j].valid
  ==>
  begin
    assert step_state[d][k] = S_READ "read data without a read";
    assert msg_data[d][k][j].value = expect_read[d][k][j] "read differs from arrival order";
    msg_data[d][k][j].valid := false;
    undefine msg_data[d][k][j].value;
    reads_due[d][k] := reads_due[d][k] - 1;
    if reads_due[d][k] = 0 then
      assert !msg_release_src[d][k] "release slot busy";
      msg_release_src[d][k] := true;
      msg_write[d][k] := true;
      step_state[d][k] := S_WRITE;
    end;
  end;
end;

ruleset d: desc_t; k: step_t do
  rule "planner takes a write response"
    msg_response[d][k]
  ==>
  begin
    assert step_state[d][k] = S_WRITE "write response without a write";
    msg_response[d][k] := false;
    msg_release_dst[d][k] := true;
    step_state[d][k] := S_DONE;
  end;
end;

ruleset d: desc_t do
  rule "descriptor done after its last write response"
    phase[d] = RUNNING & forall k: step_t do k >= plan[d].steps | step_state[d][k] = S_DONE end
  ==>
  begin
    phase[d] := FINISHED;
    msg_done[d] := true;
  end;
end;

-- DRAM

ruleset d: desc_t; k: step_t; j: source_t do
  rule "dram answers a read"
    msg_read[d][k][j]
  ==>
  begin
    msg_read[d][k][j] := false;
    assert !msg_data[d][k][j].valid "read data slot busy";
    msg_data[d][k][j].valid := true;
    msg_data[d][k][j].value := observe(data, prior, d, source_stripe(d, k, j));
  end;
end;

ruleset d: desc_t; k: step_t do
  rule "dram takes a write"
    msg_write[d][k]
  ==>
  begin
    msg_write[d][k] := false;
    store(data, prior, d, plan[d].step[k].dst);
    msg_response[d][k] := true;
  end;
end;

-- lock table

ruleset d: desc_t do
  rule "lock table takes a request"
    msg_request[d]
  ==>
  var
    k: step_t;
  begin
    assert in_flight[d] "request from a descriptor not in flight";
    assert granted[d] < plan[d].steps "request past the last step";
    k := granted[d];
    assert step_state[d][k] = S_ASK "request for a step not asking";
    msg_request[d] := false;
    assert msg_answer[d] = NO_ANSWER "answer slot busy";
    if AGE_RULE & age_blocked(d, k) then
      cover "a step waits for an older descriptor" true;
      msg_answer[d] := RETRY;
    elsif lookup_sequence(d, k) then
      granted[d] := granted[d] + 1;
      msg_answer[d] := GRANT;
    else
      undo(handle[d][k]);
      msg_answer[d] := RETRY;
    end;
  end;
end;

ruleset d: desc_t; k: step_t do
  rule "lock table takes a source release"
    msg_release_src[d][k]
  ==>
  begin
    assert granted[d] > k "source release of a step not granted";
    msg_release_src[d][k] := false;
    for j: source_t do
      if handle[d][k].src_valid[j] then
        give_back(handle[d][k].src[j]);
        handle[d][k].src_valid[j] := false;
        undefine handle[d][k].src[j];
      end;
    end;
  end;

  rule "lock table takes a destination release"
    msg_release_dst[d][k]
  ==>
  begin
    assert granted[d] > k & handle[d][k].dst_valid "destination release of an entry not held";
    msg_release_dst[d][k] := false;
    give_back(handle[d][k].dst);
    handle[d][k].dst_valid := false;
    undefine handle[d][k].dst;
  end;
end;

-- completion queue

ruleset d: desc_t do
  rule "front takes a done"
    msg_done[d]
  ==>
  begin
    assert in_flight[d] "done from a descriptor not in flight";
    msg_done[d] := false;
    in_flight[d] := false;
    assert !completion_slot[seq[d]].valid "completion slot taken";
    completion_slot[seq[d]].valid := true;
    completion_slot[seq[d]].desc := d;
  end;
end;

rule "completion leaves in order"
  completion_slot[head].valid
==>
begin
  assert completion_slot[head].desc = retired "completion out of arrival order";
  completion_slot[head].valid := false;
  undefine completion_slot[head].desc;
  head := (head + 1) % sequences;
  retired := retired + 1;
end;

-- properties

invariant "one writer per stripe, and no reader beside it"
  ownership_holds();

invariant "data equals execution in arrival order"
  retired < descriptors | forall s: stripe_t do data[s] = expect_final[s] end;

invariant "no entry held after the last release"
  retired < descriptors |
  (exists d: desc_t do exists k: step_t do msg_release_src[d][k] | msg_release_dst[d][k] end end) |
  forall i: entry_t do !entry[i].valid end;

liveness "every descriptor completes"
  retired = descriptors;
