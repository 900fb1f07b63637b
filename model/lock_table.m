const
  DESCRIPTORS: 4;
  STRIPES: 4;
  STEPS: 2;
  ENTRIES: 3;
  SLOTS: DESCRIPTORS * STEPS;

  -- how the changes that meet on one entry in one cycle are combined:
  -- 0 all are summed (the specification), 1 a release overrides a take,
  -- 2 at most one decrement per cycle
  SAME_CYCLE: 0;

type
  desc_t: 0..DESCRIPTORS-1;
  count_t: 0..DESCRIPTORS;
  stripe_t: 0..STRIPES-1;
  next_t: 0..STRIPES;
  step_t: 0..STEPS-1;
  steps_t: 0..STEPS;
  entry_t: 0..ENTRIES-1;
  choice_t: 0..ENTRIES;
  slot_t: 0..SLOTS;
  lookup_t: 0..2;
  value_t: 0..DESCRIPTORS;

  case_t: enum { CROSSED, SWAP, WITHIN, SHARED, AGE };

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
  unit_t: enum { U_IDLE, U_SCAN, U_LOOKUP, U_DONE };
  scan_t: 0..DESCRIPTORS;

  entry_rec_t: record
    valid: boolean;
    stripe: stripe_t;
    exclusive: boolean;
    holders: count_t;
  end;

  -- lookup 0 is the destination, 1 and 2 the low and high source
  taken_t: record
    valid: array [lookup_t] of boolean;
    entry: array [lookup_t] of entry_t;
  end;

var
  -- the case
  descriptors: count_t;
  plan: array [desc_t] of desc_plan_t;
  expect_read: array [desc_t] of array [step_t] of array [lookup_t] of value_t;
  expect_final: array [stripe_t] of value_t;

  -- DRAM
  data: array [stripe_t] of value_t;
  prior: array [stripe_t] of value_t;

  -- planner
  step_state: array [desc_t] of array [step_t] of step_state_t;
  handle: array [desc_t] of array [step_t] of taken_t;
  request_valid: boolean;
  request_slot: slot_t;

  -- lock table
  unit: unit_t;
  scan: scan_t;
  conflict: boolean;
  index: lookup_t;
  granted: boolean;
  taken: taken_t;
  entry: array [entry_t] of entry_rec_t;
  dst_next: array [desc_t] of next_t;
  src_next: array [desc_t] of stripe_t;

-- the case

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
  switch c
  case CROSSED:
    descriptors := 2;
    add_step(0, 0, 1, 1);
    add_step(1, 1, 0, 0);
  case SWAP:
    descriptors := 4;
    add_step(0, 3, 0, 0);
    add_step(1, 0, 1, 1);
    add_step(2, 1, 2, 2);
    add_step(3, 2, 3, 3);
  case WITHIN:
    descriptors := 3;
    add_step(0, 0, 0, 0);
    add_step(1, 1, 0, 0);
    add_step(2, 0, 1, 1);
  case SHARED:
    -- stripe 0 read by two descriptors, then written by a third
    descriptors := 3;
    add_step(0, 2, 0, 0);
    add_step(1, 3, 0, 1);
    add_step(2, 0, 1, 1);
  case AGE:
    descriptors := 3;
    add_step(0, 2, 0, 0);
    add_step(0, 3, 0, 1);
    add_step(1, 1, 2, 2);
    add_step(2, 0, 3, 3);
  end;
end;

function source_stripe(d: desc_t; k: step_t; j: lookup_t): stripe_t;
begin
  if j = 2 then
    return plan[d].step[k].high;
  end;
  return plan[d].step[k].low;
end;

-- the lookups of a step: each distinct stripe once, the destination first
function needed(d: desc_t; k: step_t; j: lookup_t): boolean;
begin
  switch j
  case 0:
    return true;
  case 1:
    return plan[d].step[k].low != plan[d].step[k].dst;
  else
    return plan[d].step[k].high != plan[d].step[k].low & plan[d].step[k].high != plan[d].step[k].dst;
  end;
end;

function reads_source(d: desc_t; k: step_t; j: lookup_t): boolean;
begin
  return j = 1 | (j = 2 & plan[d].step[k].high != plan[d].step[k].low);
end;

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
          for j: lookup_t do
            if reads_source(d, k, j) then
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

-- planner state

function in_flight(d: desc_t): boolean;
begin
  return d < descriptors & exists k: step_t do k < plan[d].steps & step_state[d][k] != S_DONE end;
end;

function may_ask(d: desc_t; k: step_t): boolean;
begin
  if d >= descriptors then
    return false;
  end;
  if k >= plan[d].steps | step_state[d][k] != S_IDLE then
    return false;
  end;
  if k > 0 then
    if step_state[d][k - 1] = S_IDLE | step_state[d][k - 1] = S_ASK | step_state[d][k - 1] = S_READ then
      return false;
    end;
  end;
  return true;
end;

function writes(d: desc_t; k: step_t; s: stripe_t): boolean;
begin
  if step_state[d][k] = S_READ | step_state[d][k] = S_WRITE then
    return plan[d].step[k].dst = s;
  end;
  return false;
end;

function reads(d: desc_t; k: step_t; s: stripe_t): boolean;
begin
  if step_state[d][k] = S_READ then
    return plan[d].step[k].low <= s & s <= plan[d].step[k].high;
  end;
  return false;
end;

function ownership_holds(): boolean;
var
  writers: 0..SLOTS;
  readers: 0..SLOTS;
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

-- age check against the older descriptors' remaining intervals

function older_blocks(e: desc_t; d: desc_t; k: step_t): boolean;
var
  dst: stripe_t;
  low: stripe_t;
  high: stripe_t;
  dst_last: stripe_t;
  src_last: stripe_t;
begin
  if e >= d | !in_flight(e) then
    return false;
  end;
  dst := plan[d].step[k].dst;
  low := plan[d].step[k].low;
  high := plan[d].step[k].high;
  dst_last := plan[e].step[plan[e].steps - 1].dst;
  src_last := plan[e].step[plan[e].steps - 1].high;
  if dst_next[e] <= dst_last then
    if dst_next[e] <= dst & dst <= dst_last then
      return true;
    end;
    if low <= dst_last & dst_next[e] <= high then
      return true;
    end;
  end;
  return src_next[e] <= dst & dst <= src_last;
end;

-- one lookup against the table as it stands at the start of the cycle,
-- giving ENTRIES when it fails

function lookup(s: stripe_t; exclusive: boolean): choice_t;
begin
  for i: entry_t do
    if entry[i].valid & entry[i].stripe = s then
      if exclusive | entry[i].exclusive then
        return ENTRIES;
      end;
      return i;
    end;
  end;
  for i: entry_t do
    if !entry[i].valid then
      return i;
    end;
  end;
  return ENTRIES;
end;

procedure clear_taken(var t: taken_t);
begin
  for j: lookup_t do
    t.valid[j] := false;
    undefine t.entry[j];
  end;
end;

function slot_of(d: desc_t; k: step_t): slot_t;
begin
  return d * STEPS + k;
end;

-- one clock edge, with the planner's choices of the cycle in release_src,
-- release_dst and ask (SLOTS for none)

procedure clock(release_src: slot_t; release_dst: slot_t; ask: slot_t);
var
  take: array [entry_t] of 0..1;
  allocate: array [entry_t] of boolean;
  allocate_exclusive: boolean;
  allocate_stripe: stripe_t;
  drop: array [entry_t] of 0..3;
  done: boolean;
  d: desc_t;
  k: step_t;
  choice: choice_t;
  s: stripe_t;
  next_index: 0..3;
  new_holders: 0..DESCRIPTORS + 1;
  change: 0..3;
begin
  for i: entry_t do
    take[i] := 0;
    allocate[i] := false;
    drop[i] := 0;
  end;
  undefine allocate_exclusive;
  undefine allocate_stripe;
  done := false;

  -- lookup unit
  if unit != U_IDLE then
    d := request_slot / STEPS;
    k := request_slot % STEPS;
  end;
  switch unit
  case U_IDLE:
    if request_valid then
      unit := U_SCAN;
      scan := 0;
      conflict := false;
    end;
  case U_SCAN:
    if scan < DESCRIPTORS then
      if older_blocks(scan, d, k) then
        conflict := true;
      end;
      scan := scan + 1;
    elsif conflict then
      unit := U_DONE;
      granted := false;
    else
      unit := U_LOOKUP;
      index := 0;
    end;
  case U_LOOKUP:
    if index = 0 then
      s := plan[d].step[k].dst;
    else
      s := source_stripe(d, k, index);
    end;
    choice := lookup(s, index = 0);
    cover "a lookup finds the table full" forall i: entry_t do entry[i].valid end;
    if choice = ENTRIES then
      unit := U_DONE;
      granted := false;
    else
      if entry[choice].valid then
        take[choice] := 1;
      else
        allocate[choice] := true;
        allocate_exclusive := index = 0;
        allocate_stripe := s;
      end;
      taken.valid[index] := true;
      taken.entry[index] := choice;
      next_index := index + 1;
      while next_index < 3 & !needed(d, k, next_index) do
        next_index := next_index + 1;
      end;
      if next_index = 3 then
        unit := U_DONE;
        granted := true;
      else
        index := next_index;
      end;
    end;
  case U_DONE:
    done := true;
    if !granted then
      for j: lookup_t do
        if taken.valid[j] then
          drop[taken.entry[j]] := drop[taken.entry[j]] + 1;
        end;
      end;
    end;
  end;

  -- planner releases
  if release_src != SLOTS then
    d := release_src / STEPS;
    k := release_src % STEPS;
    for j: lookup_t do
      if reads_source(d, k, j) then
        assert observe(data, prior, d, source_stripe(d, k, j)) = expect_read[d][k][j] "read differs from arrival order";
      end;
    end;
    for j: lookup_t do
      if j > 0 & handle[d][k].valid[j] then
        drop[handle[d][k].entry[j]] := drop[handle[d][k].entry[j]] + 1;
        handle[d][k].valid[j] := false;
        undefine handle[d][k].entry[j];
      end;
    end;
    step_state[d][k] := S_WRITE;
  end;
  if release_dst != SLOTS then
    d := release_dst / STEPS;
    k := release_dst % STEPS;
    store(data, prior, d, plan[d].step[k].dst);
    assert handle[d][k].valid[0] "destination release without an entry";
    drop[handle[d][k].entry[0]] := drop[handle[d][k].entry[0]] + 1;
    handle[d][k].valid[0] := false;
    undefine handle[d][k].entry[0];
    step_state[d][k] := S_DONE;
  end;

  -- entry table
  for i: entry_t do
    cover "a take and a release meet on one entry" take[i] = 1 & drop[i] > 0;
    cover "two releases meet on one entry" drop[i] > 1;
    if allocate[i] then
      entry[i].valid := true;
      entry[i].stripe := allocate_stripe;
      entry[i].exclusive := allocate_exclusive;
      entry[i].holders := 1;
    elsif take[i] + drop[i] > 0 then
      assert entry[i].valid "release of a free entry";
      change := drop[i];
      if SAME_CYCLE = 1 & drop[i] > 0 then
        new_holders := entry[i].holders;
      else
        new_holders := entry[i].holders + take[i];
      end;
      if SAME_CYCLE = 2 & change > 1 then
        change := 1;
      end;
      assert new_holders >= change "holders below zero";
      entry[i].holders := new_holders - change;
      if entry[i].holders = 0 then
        entry[i].valid := false;
        undefine entry[i].stripe;
        undefine entry[i].exclusive;
      end;
    end;
  end;

  -- answer
  if done then
    d := request_slot / STEPS;
    k := request_slot % STEPS;
    assert step_state[d][k] = S_ASK "answer for a step not asking";
    if granted then
      assert k = 0 | step_state[d][k - 1] = S_WRITE | step_state[d][k - 1] = S_DONE "grant out of step order";
      step_state[d][k] := S_READ;
      handle[d][k] := taken;
      dst_next[d] := plan[d].step[k].dst + 1;
      src_next[d] := plan[d].step[k].high;
    else
      step_state[d][k] := S_IDLE;
    end;
    unit := U_IDLE;
    undefine scan;
    undefine conflict;
    undefine index;
    undefine granted;
    clear_taken(taken);
    request_valid := false;
    undefine request_slot;
  end;

  -- next request
  if ask != SLOTS then
    d := ask / STEPS;
    k := ask % STEPS;
    request_valid := true;
    request_slot := ask;
    step_state[d][k] := S_ASK;
  end;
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
      for k: step_t do
        step_state[d][k] := S_IDLE;
        clear_taken(handle[d][k]);
      end;
      if d < descriptors then
        dst_next[d] := plan[d].step[0].dst;
        src_next[d] := plan[d].step[0].low;
      else
        undefine dst_next[d];
        undefine src_next[d];
      end;
    end;
    request_valid := false;
    undefine request_slot;
    unit := U_IDLE;
    undefine scan;
    undefine conflict;
    undefine index;
    undefine granted;
    clear_taken(taken);
    for i: entry_t do
      entry[i].valid := false;
      undefine entry[i].stripe;
      undefine entry[i].exclusive;
      entry[i].holders := 0;
    end;
  end;
end;

-- one rule per combination of the planner's choices in a cycle

ruleset release_src: slot_t; release_dst: slot_t; ask: slot_t do
  rule "clock"
    (release_src = SLOTS | step_state[release_src / STEPS][release_src % STEPS] = S_READ) &
    (release_dst = SLOTS | release_dst = release_src | step_state[release_dst / STEPS][release_dst % STEPS] = S_WRITE) &
    (ask = SLOTS | (!request_valid & may_ask(ask / STEPS, ask % STEPS)))
  ==>
  begin
    clock(release_src, release_dst, ask);
  end;
end;

-- properties

invariant "one writer per stripe, and no reader beside it"
  ownership_holds();

invariant "data equals execution in arrival order"
  exists d: desc_t do in_flight(d) end | forall s: stripe_t do data[s] = expect_final[s] end;

invariant "no entry held after the last release"
  exists d: desc_t do in_flight(d) end | forall i: entry_t do !entry[i].valid end;

liveness "every descriptor completes"
  forall d: desc_t do !in_flight(d) end;
