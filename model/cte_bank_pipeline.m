-- Bank and weight pipelines

const
  GROUPS: 3;
  WORDS: 2;
  COUNT_MAX: 3;
  THRESHOLD: 2;
  INC_MAX: 2;
  AGE_MAX: 3;
  MAX_AGE: 2;
  DRAIN_DEPTH: 2;
  STALL_LIMIT: 2;
  VISIT_BOUND: 6;

  WEIGHT_GROUPS: 2;
  BUNDLES: 2;
  WEIGHT_SCALE: 4;
  SHARE_MAX: 3;
  WORD_CHOICES: 3;

type
  group_t: 0..GROUPS-1;
  word_index_t: 0..WORDS-1;
  half_t: 0..1;
  count_t: 0..COUNT_MAX;
  inc_t: 1..INC_MAX;
  age_t: 0..AGE_MAX;
  depth_t: 0..DRAIN_DEPTH;
  bound_t: 0..VISIT_BOUND;
  stall_t: 0..STALL_LIMIT;

  entry_t: record
    count: count_t;
    age: age_t;
  end;

  word_t: array [half_t] of entry_t;
  mask_t: array [half_t] of boolean;

  op_kind_t: enum { Update, Visit };

  -- operation in the bank pipeline, with its sequential outcome
  op_t: record
    kind: op_kind_t;
    group: group_t;
    inc: inc_t;
    urgent: boolean;
    word: word_index_t;
    flush: boolean;
    data: word_t;
    expect: word_t;
    expect_drain: mask_t;
  end;

  write_t: record
    word: word_index_t;
    mask: mask_t;
    drained: mask_t;
    value: word_t;
  end;

  bundle_t: 0..BUNDLES-1;
  weight_t: 0..WEIGHT_SCALE;
  weight_group_t: 0..WEIGHT_GROUPS-1;
  share_t: 1..SHARE_MAX;
  choice_t: 0..WORD_CHOICES-1;

  weight_word_t: record
    weight: array [bundle_t] of weight_t;
    pointer: bundle_t;
  end;

  slot_kind_t: enum { Share, ConfigWrite, ConfigRead };

  -- slot of the downward pipeline, with its sequential outcome
  weight_op_t: record
    kind: slot_kind_t;
    group: weight_group_t;
    count: share_t;
    word: weight_word_t;
    expect_target: bundle_t;
    expect_word: weight_word_t;
  end;

  weight_write_t: record
    group: weight_group_t;
    word: weight_word_t;
  end;

  scenario_t: enum { Credits, Grants };

var
  scenario: scenario_t;

  memory: array [word_index_t] of word_t;
  reference: array [word_index_t] of word_t;
  head: op_t;
  read_stage: op_t;
  accumulate_stage: op_t;
  written: write_t;
  history1: write_t;
  history2: write_t;
  drain_count: depth_t;
  sweep_due: boolean;
  sweep_word: word_index_t;
  flushing: boolean;
  flush_held: boolean;
  early_update: boolean;
  flush_word: word_index_t;
  visit_wait: bound_t;
  stall_run: stall_t;

  weight_memory: array [weight_group_t] of weight_word_t;
  weight_reference: array [weight_group_t] of weight_word_t;
  dn_stage: weight_op_t;
  weight_read_stage: weight_op_t;
  weight_word_stage: weight_op_t;
  weight_history: weight_write_t;

-- Address map

function word_of(g: group_t): word_index_t;
begin
  return g % WORDS;
end;

function half_of(g: group_t): half_t;
begin
  return g / WORDS;
end;

function potential(op: op_t): 0..2;
begin
  if isundefined(op.kind) then
    return 0;
  elsif op.kind = Update then
    return 1;
  else
    return 2;
  end;
end;

-- Sequential semantics of one operation

procedure apply(var op: op_t; before: word_t);
var
  sum: 0..COUNT_MAX + INC_MAX;
  age: 0..AGE_MAX + 1;
  h: half_t;
begin
  undefine op.expect;
  undefine op.expect_drain;
  if op.kind = Update then
    h := half_of(op.group);
    sum := before[h].count + op.inc;
    assert sum <= COUNT_MAX "saturating add reached";
    op.expect_drain[h] := sum != 0 & (sum >= THRESHOLD | op.urgent);
    if op.expect_drain[h] then
      op.expect[h].count := 0;
      op.expect[h].age := 0;
    else
      op.expect[h].count := sum;
      op.expect[h].age := before[h].age;
    end;
  else
    for k: half_t do
      op.expect_drain[k] := false;
      op.expect[k] := before[k];
      if before[k].count != 0 then
        age := before[k].age + 1;
        if age > AGE_MAX then
          age := AGE_MAX;
        end;
        op.expect[k].age := age;
        if op.flush | age >= MAX_AGE then
          op.expect_drain[k] := true;
          op.expect[k].count := 0;
          op.expect[k].age := 0;
        end;
      end;
    end;
  end;
end;

-- Only the occupancy of the drain queue is kept, because the group,
-- count and age of every drain are checked when it is pushed.
procedure push_drain();
begin
  assert drain_count < DRAIN_DEPTH "drain refused";
  drain_count := drain_count + 1;
end;

procedure forward(var value: word_t; w: word_index_t; use: mask_t);
begin
  for k: half_t do
    if use[k] then
      if !isundefined(history2.word) & history2.word = w & history2.mask[k] then
        value[k] := history2.value[k];
      end;
      if !isundefined(history1.word) & history1.word = w & history1.mask[k] then
        value[k] := history1.value[k];
      end;
      if !isundefined(written.word) & written.word = w & written.mask[k] then
        value[k] := written.value[k];
        if written.drained[k] then
          assert value[k].count = 0 "update behind a drain sees a count";
        end;
      end;
    end;
  end;
end;

-- Accumulate stage with forwarding and the drain decision

procedure accumulate(var result: write_t);
var
  op: op_t;
  use: mask_t;
  value: word_t;
  sum: 0..COUNT_MAX + INC_MAX;
  age: 0..AGE_MAX + 1;
  h: half_t;
begin
  undefine result;
  op := accumulate_stage;
  if isundefined(op.kind) then
    return;
  end;

  for k: half_t do
    use[k] := op.kind = Visit | k = half_of(op.group);
  end;
  value := op.data;
  if op.kind = Update then
    forward(value, word_of(op.group), use);
  else
    forward(value, op.word, use);
  end;

  clear result.drained;
  result.mask := use;
  undefine result.value;
  if op.kind = Update then
    h := half_of(op.group);
    result.word := word_of(op.group);
    sum := value[h].count + op.inc;
    if sum > COUNT_MAX then
      sum := COUNT_MAX;
    end;
    if sum != 0 & (sum >= THRESHOLD | op.urgent) then
      push_drain();
      result.drained[h] := true;
      result.value[h].count := 0;
      result.value[h].age := 0;
    else
      result.value[h].count := sum;
      result.value[h].age := value[h].age;
    end;
  else
    result.word := op.word;
    for k: half_t do
      result.value[k] := value[k];
      if value[k].count != 0 then
        age := value[k].age + 1;
        if age > AGE_MAX then
          age := AGE_MAX;
        end;
        result.value[k].age := age;
        if op.flush | age >= MAX_AGE then
          push_drain();
          result.drained[k] := true;
          result.value[k].count := 0;
          result.value[k].age := 0;
        end;
      end;
    end;
  end;

  -- Compare with the sequential outcome
  for k: half_t do
    if use[k] then
      assert result.value[k].count = op.expect[k].count "count differs from sequential result";
      assert result.value[k].age = op.expect[k].age "age differs from sequential result";
      assert result.drained[k] = op.expect_drain[k] "drain differs from sequential result";
    end;
  end;
end;

function update_issues(): boolean;
begin
  return !sweep_due & !flushing & !isundefined(head.kind)
       & drain_count + potential(read_stage) + potential(accumulate_stage) + 1 <= DRAIN_DEPTH;
end;

-- Credit pipeline cycle

procedure credit_cycle(update: 0..GROUPS*INC_MAX*2; ready: boolean; raise_due: boolean; start_flush: boolean);
var
  result: write_t;
  issued: op_t;
  visit_pending: boolean;
  in_flight: 0..8;
  occupancy: depth_t;
begin
  -- Decide and push drains of the accumulate stage
  occupancy := drain_count;
  accumulate(result);

  -- Take the oldest drain when the up lane is ready
  if ready & drain_count > 0 then
    drain_count := drain_count - 1;
  end;
  if ready | drain_count = 0 then
    stall_run := 0;
  else
    stall_run := stall_run + 1;
  end;

  -- Issue a visit when due, otherwise the queued update
  undefine issued;
  visit_pending := sweep_due | flushing;
  in_flight := occupancy + potential(read_stage) + potential(accumulate_stage);
  if visit_pending & in_flight + 2 <= DRAIN_DEPTH then
    issued.kind := Visit;
    issued.flush := flushing;
    if flushing then
      issued.word := flush_word;
      if flush_word = WORDS - 1 then
        assert !early_update "flush ends with an earlier update queued";
        flushing := false;
        flush_word := 0;
      else
        flush_word := flush_word + 1;
      end;
    else
      issued.word := sweep_word;
      sweep_due := false;
      sweep_word := (sweep_word + 1) % WORDS;
    end;
    issued.data := memory[issued.word];
    apply(issued, reference[issued.word]);
    reference[issued.word] := issued.expect;
    visit_wait := 0;
  elsif visit_pending then
    visit_wait := visit_wait + 1;
  elsif !isundefined(head.kind) & in_flight + 1 <= DRAIN_DEPTH then
    issued := head;
    undefine head;
    issued.data := memory[word_of(issued.group)];
    for k: half_t do
      if k != half_of(issued.group) then
        undefine issued.data[k];
      end;
    end;
    apply(issued, reference[word_of(issued.group)]);
    reference[word_of(issued.group)][half_of(issued.group)] := issued.expect[half_of(issued.group)];
  end;

  -- Write the write stage into the memory
  if !isundefined(written.word) then
    for k: half_t do
      if written.mask[k] then
        memory[written.word][k] := written.value[k];
      end;
    end;
  end;

  -- Advance the stages
  history2 := history1;
  history1 := written;
  written := result;
  accumulate_stage := read_stage;
  read_stage := issued;

  -- Start the held flush visits once the queued update has issued
  if !isundefined(issued.kind) & issued.kind = Update then
    early_update := false;
    if flush_held then
      flush_held := false;
      flushing := true;
    end;
  end;

  -- Take inputs for the next cycle
  if update != 0 & isundefined(head.kind) then
    head.kind := Update;
    head.group := (update - 1) % GROUPS;
    head.inc := ((update - 1) / GROUPS) % INC_MAX + 1;
    head.urgent := (update - 1) / (GROUPS * INC_MAX) = 1;
  end;
  if raise_due then
    sweep_due := true;
  end;
  if start_flush then
    early_update := !isundefined(head.kind);
    flush_held := !isundefined(head.kind);
    flushing := isundefined(head.kind);
  end;
end;

-- Split of one share

function target_of(word: weight_word_t): bundle_t;
var
  t: bundle_t;
begin
  for i: bundle_t do
    t := (word.pointer + i) % BUNDLES;
    if word.weight[t] != 0 then
      return t;
    end;
  end;
  return word.pointer;
end;

function split_total(word: weight_word_t; c: share_t): 0..SHARE_MAX * BUNDLES;
var
  share: array [bundle_t] of 0..SHARE_MAX;
  sum: 0..WEIGHT_SCALE * BUNDLES;
  total: 0..SHARE_MAX * BUNDLES;
  t: bundle_t;
begin
  sum := 0;
  for i: bundle_t do
    sum := sum + word.weight[i];
    share[i] := (c * word.weight[i]) / WEIGHT_SCALE;
  end;
  t := target_of(word);
  if sum > WEIGHT_SCALE | sum = 0 then
    for i: bundle_t do
      share[i] := 0;
    end;
    share[t] := c;
  else
    share[t] := share[t] + c - (share[0] + share[1]);
  end;
  total := 0;
  for i: bundle_t do
    total := total + share[i];
  end;
  return total;
end;

function word_choice(n: choice_t): weight_word_t;
var
  word: weight_word_t;
begin
  switch n
  case 0:
    word.weight[0] := 2;
    word.weight[1] := 2;
    word.pointer := 1;
  case 1:
    word.weight[0] := 0;
    word.weight[1] := 4;
    word.pointer := 0;
  else
    word.weight[0] := 3;
    word.weight[1] := 3;
    word.pointer := 0;
  end;
  return word;
end;

-- Weight pipeline cycle

procedure grant_cycle(slot: 0..WEIGHT_GROUPS*(SHARE_MAX + WORD_CHOICES + 1));
var
  op: weight_op_t;
  write: weight_write_t;
  word: weight_word_t;
  t: bundle_t;
  g: weight_group_t;
  n: 0..SHARE_MAX + WORD_CHOICES;
begin
  -- Compute the split and the write-back of the word stage
  undefine write;
  op := weight_word_stage;
  if !isundefined(op.kind) then
    switch op.kind
    case Share:
      t := target_of(op.word);
      assert t = op.expect_target "share split from a stale pointer";
      assert split_total(op.word, op.count) = op.count "share not delivered whole";
      write.group := op.group;
      write.word := op.word;
      write.word.pointer := (t + 1) % BUNDLES;
    case ConfigWrite:
      write.group := op.group;
      write.word := op.word;
    case ConfigRead:
      assert op.word = op.expect_word "read returned a word no slot order gives";
    end;
  end;

  -- Register the word of the read stage after forwarding
  op := weight_read_stage;
  if !isundefined(op.kind) & op.kind != ConfigWrite then
    if !isundefined(weight_history.group) & weight_history.group = op.group then
      op.word := weight_history.word;
    end;
    if !isundefined(write.group) & write.group = op.group then
      op.word := write.word;
    end;
  end;

  -- Read the memory for the slot of the input register
  weight_word_stage := op;
  weight_read_stage := dn_stage;
  if !isundefined(dn_stage.kind) & dn_stage.kind != ConfigWrite then
    weight_read_stage.word := weight_memory[dn_stage.group];
  end;

  -- Write back pointers and configuration words
  if !isundefined(write.group) then
    weight_memory[write.group] := write.word;
  end;
  weight_history := write;

  -- Take the next slot in slot order
  undefine dn_stage;
  if slot != 0 then
    g := (slot - 1) % WEIGHT_GROUPS;
    n := (slot - 1) / WEIGHT_GROUPS;
    dn_stage.group := g;
    if n < SHARE_MAX then
      dn_stage.kind := Share;
      dn_stage.count := n + 1;
      t := target_of(weight_reference[g]);
      dn_stage.expect_target := t;
      weight_reference[g].pointer := (t + 1) % BUNDLES;
    elsif n < SHARE_MAX + WORD_CHOICES then
      dn_stage.kind := ConfigWrite;
      dn_stage.word := word_choice(n - SHARE_MAX);
      weight_reference[g] := dn_stage.word;
    else
      dn_stage.kind := ConfigRead;
      dn_stage.expect_word := weight_reference[g];
    end;
  end;
end;

function config_in_flight(): boolean;
begin
  return (!isundefined(dn_stage.kind) & dn_stage.kind != Share)
       | (!isundefined(weight_read_stage.kind) & weight_read_stage.kind != Share)
       | (!isundefined(weight_word_stage.kind) & weight_word_stage.kind != Share);
end;

-- Start states

procedure reset_all();
begin
  undefine head;
  undefine read_stage;
  undefine accumulate_stage;
  undefine written;
  undefine history1;
  undefine history2;
  drain_count := 0;
  sweep_due := false;
  sweep_word := 0;
  flushing := false;
  flush_held := false;
  early_update := false;
  flush_word := 0;
  visit_wait := 0;
  stall_run := 0;
  for w: word_index_t do
    for k: half_t do
      memory[w][k].count := 0;
      memory[w][k].age := 0;
    end;
  end;
  reference := memory;

  for g: weight_group_t do
    for i: bundle_t do
      weight_memory[g].weight[i] := WEIGHT_SCALE / BUNDLES;
    end;
    weight_memory[g].pointer := 0;
  end;
  weight_reference := weight_memory;
  undefine dn_stage;
  undefine weight_read_stage;
  undefine weight_word_stage;
  undefine weight_history;
end;

startstate "credits"
begin
  reset_all();
  scenario := Credits;
end;

startstate "grants"
begin
  reset_all();
  scenario := Grants;
end;

-- Clock

-- An urgent update of 2 is left out, because 2 reaches the threshold anyway.
ruleset update: 0..GROUPS*INC_MAX*2; ready: boolean; raise_due: boolean; start_flush: boolean do
  rule "credit cycle"
    scenario = Credits
    & (update <= GROUPS * INC_MAX | (update - 1) % (GROUPS * INC_MAX) < GROUPS)
    & (update = 0 | isundefined(head.kind) | update_issues())
    & (ready | (stall_run < STALL_LIMIT & drain_count != 0))
    & (!raise_due | !sweep_due)
    & (!start_flush | !(flushing | flush_held))
  ==>
  begin
    credit_cycle(update, ready, raise_due, start_flush);
  end;
end;

ruleset slot: 0..WEIGHT_GROUPS*(SHARE_MAX + WORD_CHOICES + 1) do
  rule "grant cycle"
    scenario = Grants
    & (slot <= WEIGHT_GROUPS * SHARE_MAX | !config_in_flight())
  ==>
  begin
    grant_cycle(slot);
  end;
end;

-- Properties

invariant "due visit waits too long"
  visit_wait < VISIT_BOUND;

invariant "memory differs from sequential result when idle"
  (isundefined(read_stage.kind) & isundefined(accumulate_stage.kind) & isundefined(written.word))
  -> memory = reference;

invariant "weight memory differs from sequential result when idle"
  (isundefined(dn_stage.kind) & isundefined(weight_read_stage.kind) & isundefined(weight_word_stage.kind))
  -> weight_memory = weight_reference;
