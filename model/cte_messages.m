-- Credit, grant and configuration messages

const
  GROUPS: 2;
  THRESHOLD: 2;
  UPDATE_MAX: 2;
  DRAIN_MAX: 3;
  QUEUE_DEPTH: 2;
  DRAIN_DEPTH: 2;
  SLICES: 2;
  CREDIT_RESETS: 1;
  GRANT_RESETS: 2;
  WEIGHT_SCALE: 4;
  GRANT_MAX: 2;

type
  group_t: 0..GROUPS-1;
  update_count_t: 1..UPDATE_MAX;
  drain_count_t: 1..DRAIN_MAX;
  queue_index_t: 0..QUEUE_DEPTH-1;
  drain_index_t: 0..DRAIN_DEPTH-1;
  slice_t: 0..SLICES-1;
  lane_t: 0..1;
  party_t: 0..1;
  budget_t: 0..GRANT_RESETS;
  outstanding_t: 0..16;

  update_t: record
    group: group_t;
    count: update_count_t;
    urgent: boolean;
  end;

  drain_t: record
    group: group_t;
    count: drain_count_t;
  end;

  uplink_t: record
    slice: slice_t;
    group: group_t;
    count: drain_count_t;
    behind: boolean;
  end;

  -- A weight word is named by its two half choices: LO gives w0 = 0 or 2,
  -- HI gives w1 = 2 or 4. Word 2 (2, 2) is the reset word.
  half_choice_t: 0..1;
  word_id_t: 0..3;
  target_t: enum { ClassWord, GroupWord };

  phase_t: enum { Running, ResetPending, InReset, Initializing };

  operation_t: enum { WriteLo, WriteHi, ReadWord, WriteUnmapped };
  response_t: enum { Okay, SlaveError };
  transaction_id_t: 0..1;

  request_t: record
    operation: operation_t;
    target: target_t;
    value: half_choice_t;
    id: transaction_id_t;
  end;

  reply_t: record
    response: response_t;
    read: boolean;
    word: word_id_t;
    id: transaction_id_t;
  end;

  slot_kind_t: enum { Grant, Access };
  share_t: 0..GRANT_MAX;

  slot_t: record
    kind: slot_kind_t;
    count: share_t;
    class_old: word_id_t;
    class_new: word_id_t;
    group_old: word_id_t;
    group_new: word_id_t;
    request: request_t;
  end;

  axi_state_t: enum { AxiIdle, AxiRequesting, AxiWaiting, AxiResponding };

  scenario_t: enum { Credits, Grants };

var
  scenario: scenario_t;
  quiet: boolean;
  resets_left: budget_t;
  phase: array [slice_t] of phase_t;
  hub_in_reset: boolean;

  -- credit path of slice 0
  bank_queue: array [queue_index_t] of update_t;
  queue_count: 0..QUEUE_DEPTH;
  accumulator: array [group_t] of 0..THRESHOLD-1;
  visit_due: boolean;
  drain_queue: array [drain_index_t] of drain_t;
  drain_count: 0..DRAIN_DEPTH;
  outstanding: array [group_t] of outstanding_t;

  -- up lane of slice 1, which repeats one drain of count 1
  other_drains: 0..1;
  other_outstanding: outstanding_t;

  -- uplink merge
  uplink: array [lane_t] of uplink_t;
  merge_pointer: slice_t;
  lane0_stalled: boolean;

  -- grant path
  class_word: word_id_t;
  class_staging: half_choice_t;
  spine_slot: slot_t;
  dn_slot: array [slice_t] of slot_t;
  group_word: array [slice_t] of word_id_t;
  group_staging: half_choice_t;

  -- configuration
  hub_request: request_t;
  cfg_busy: boolean;
  hub_waiting: boolean;
  hub_reply: reply_t;
  slice_request: request_t;
  slice_reply: reply_t;
  axi_state: axi_state_t;
  axi_request: request_t;
  axi_reply: reply_t;

  -- AXI4-Lite master and what it has seen committed
  master_open: boolean;
  master_offering: boolean;
  master_request: request_t;
  master_core_reset: boolean;
  next_id: transaction_id_t;
  seen_word: array [target_t] of word_id_t;
  seen_staging: array [target_t] of half_choice_t;
  orphan: request_t;

-- Weight words

function make_word(lo: half_choice_t; hi: half_choice_t): word_id_t;
begin
  return lo * 2 + hi;
end;

function weight_of(id: word_id_t; party: party_t): 0..WEIGHT_SCALE;
begin
  if party = 0 then
    return (id / 2) * 2;
  else
    return 2 + (id % 2) * 2;
  end;
end;

-- Split a share. The remainder pointer is left out here and the
-- remainder goes to the first party with a weight.
procedure split(word: word_id_t; count: share_t; var part: array [party_t] of share_t);
var
  sum: 0..WEIGHT_SCALE * 2;
  t: party_t;
  given: 0..GRANT_MAX * 2;
begin
  sum := weight_of(word, 0) + weight_of(word, 1);
  if weight_of(word, 0) != 0 then
    t := 0;
  else
    t := 1;
  end;
  given := 0;
  for i: party_t do
    part[i] := 0;
    if sum <= WEIGHT_SCALE then
      part[i] := (count * weight_of(word, i)) / WEIGHT_SCALE;
    end;
    given := given + part[i];
  end;
  part[t] := part[t] + count - given;
  assert part[0] + part[1] = count "share not delivered whole";
end;

function reset_word(): word_id_t;
begin
  return make_word(1, 0);
end;

-- Credit accounting

function credits_held(g: group_t): outstanding_t;
var
  total: outstanding_t;
begin
  total := accumulator[g];
  for i: queue_index_t do
    if i < queue_count & bank_queue[i].group = g then
      total := total + bank_queue[i].count;
    end;
  end;
  for i: drain_index_t do
    if i < drain_count & drain_queue[i].group = g then
      total := total + drain_queue[i].count;
    end;
  end;
  for l: lane_t do
    if !isundefined(uplink[l].slice) & uplink[l].slice = 0 & uplink[l].group = g then
      total := total + uplink[l].count;
    end;
  end;
  return total;
end;

function other_held(): outstanding_t;
var
  total: outstanding_t;
begin
  total := other_drains;
  for l: lane_t do
    if !isundefined(uplink[l].slice) & uplink[l].slice = 1 then
      total := total + uplink[l].count;
    end;
  end;
  return total;
end;

function all_init_done(): boolean;
begin
  for s: slice_t do
    if phase[s] = InReset | phase[s] = Initializing then
      return false;
    end;
  end;
  return true;
end;

function hub_ready(): boolean;
begin
  return !hub_in_reset & all_init_done();
end;

-- Ghost view of the master

procedure master_completes(request: request_t);
begin
  if request.operation = WriteLo then
    seen_staging[request.target] := request.value;
  elsif request.operation = WriteHi then
    seen_word[request.target] := make_word(seen_staging[request.target], request.value);
  end;
end;

function pending_word(t: target_t): word_id_t;
begin
  if master_open & !master_offering & master_request.target = t & master_request.operation = WriteHi then
    return make_word(seen_staging[t], master_request.value);
  elsif !isundefined(orphan.operation) & orphan.target = t & orphan.operation = WriteHi then
    return make_word(seen_staging[t], orphan.value);
  else
    return seen_word[t];
  end;
end;

-- Start states

procedure clear_credit_path();
begin
  undefine bank_queue;
  queue_count := 0;
  for g: group_t do
    accumulator[g] := 0;
    outstanding[g] := 0;
  end;
  visit_due := false;
  undefine drain_queue;
  drain_count := 0;
  other_drains := 0;
  other_outstanding := 0;
  undefine uplink;
  merge_pointer := 0;
end;

procedure clear_grant_path();
begin
  class_word := reset_word();
  class_staging := 0;
  undefine spine_slot;
  undefine dn_slot;
  for s: slice_t do
    group_word[s] := reset_word();
  end;
  group_staging := 0;
  undefine hub_request;
  cfg_busy := false;
  hub_waiting := false;
  undefine hub_reply;
  undefine slice_request;
  undefine slice_reply;
end;

procedure start(s: scenario_t);
begin
  scenario := s;
  quiet := false;
  if s = Credits then
    resets_left := CREDIT_RESETS;
  else
    resets_left := GRANT_RESETS;
  end;
  for i: slice_t do
    phase[i] := Running;
  end;
  hub_in_reset := false;
  lane0_stalled := false;
  clear_credit_path();
  clear_grant_path();
  axi_state := AxiIdle;
  undefine axi_request;
  undefine axi_reply;
  master_open := false;
  master_offering := false;
  undefine master_request;
  master_core_reset := false;
  next_id := 0;
  seen_word[ClassWord] := make_word(1, 0);
  seen_word[GroupWord] := make_word(1, 0);
  seen_staging[ClassWord] := 0;
  seen_staging[GroupWord] := 0;
  undefine orphan;
end;

startstate "credits"
begin
  start(Credits);
end;

startstate "grants"
begin
  start(Grants);
end;

-- Credit lanes into slice 0

procedure enqueue(g: group_t; c: update_count_t; urgent: boolean);
var
  tail: queue_index_t;
begin
  assert phase[0] = Running "credit accepted by a slice in reset";
  outstanding[g] := outstanding[g] + c;
  if queue_count > 0 then
    tail := queue_count - 1;
    if bank_queue[tail].group = g & bank_queue[tail].count + c <= UPDATE_MAX then
      bank_queue[tail].count := bank_queue[tail].count + c;
      bank_queue[tail].urgent := bank_queue[tail].urgent | urgent;
      return;
    end;
  end;
  bank_queue[queue_count].group := g;
  bank_queue[queue_count].count := c;
  bank_queue[queue_count].urgent := urgent;
  queue_count := queue_count + 1;
end;

ruleset g: group_t; urgent: boolean do
  rule "credit on one lane"
    scenario = Credits & !quiet & phase[0] = Running & queue_count < QUEUE_DEPTH
  ==>
  begin
    enqueue(g, 1, urgent);
  end;
end;

ruleset g: group_t do
  rule "same group on both lanes"
    scenario = Credits & !quiet & phase[0] = Running & queue_count < QUEUE_DEPTH
  ==>
  begin
    enqueue(g, 2, false);
  end;
end;

ruleset g0: group_t; g1: group_t do
  rule "two groups on both lanes"
    scenario = Credits & !quiet & phase[0] = Running & queue_count + 1 < QUEUE_DEPTH & g0 != g1
  ==>
  begin
    enqueue(g0, 1, false);
    enqueue(g1, 1, false);
  end;
end;

-- Bank of slice 0

procedure push_drain(g: group_t; c: drain_count_t);
begin
  assert drain_count < DRAIN_DEPTH "drain refused";
  drain_queue[drain_count].group := g;
  drain_queue[drain_count].count := c;
  drain_count := drain_count + 1;
end;

rule "bank issues an update"
  scenario = Credits & phase[0] = Running & queue_count > 0 & !visit_due & drain_count + 1 <= DRAIN_DEPTH
==>
var
  u: update_t;
  sum: 0..THRESHOLD - 1 + UPDATE_MAX;
begin
  u := bank_queue[0];
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      bank_queue[i] := bank_queue[i + 1];
    end;
  end;
  undefine bank_queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  sum := accumulator[u.group] + u.count;
  if sum >= THRESHOLD | u.urgent then
    push_drain(u.group, sum);
    accumulator[u.group] := 0;
  else
    accumulator[u.group] := sum;
  end;
end;

rule "sweep visit falls due"
  scenario = Credits & phase[0] = Running & !visit_due
  & (!quiet | accumulator[0] != 0 | accumulator[1] != 0)
==>
begin
  visit_due := true;
end;

-- The visit drains every non-zero entry of the word, standing for entries that have aged out.
rule "bank issues the due visit"
  scenario = Credits & phase[0] = Running & visit_due & drain_count + 2 <= DRAIN_DEPTH
==>
begin
  for g: group_t do
    if accumulator[g] != 0 then
      push_drain(g, accumulator[g]);
      accumulator[g] := 0;
    end;
  end;
  visit_due := false;
end;

-- Slice 1 up lane

rule "slice 1 drains"
  scenario = Credits & !quiet & phase[1] = Running & other_drains = 0
==>
begin
  other_drains := other_drains + 1;
  other_outstanding := other_outstanding + 1;
end;

-- Uplink merge

function holds_slice(s: slice_t): boolean;
begin
  for l: lane_t do
    if !isundefined(uplink[l].slice) & uplink[l].slice = s then
      return true;
    end;
  end;
  return false;
end;

function offers(s: slice_t): boolean;
begin
  if phase[s] != Running then
    return false;
  elsif s = 0 then
    return drain_count > 0;
  else
    return other_drains > 0;
  end;
end;

-- A slice is taken only while no uplink lane holds one of its drains,
-- because a drain on the other lane could otherwise leave first.
function eligible(s: slice_t): boolean;
begin
  return offers(s) & !holds_slice(s);
end;

-- The merge serves the eligible slices in round-robin order, one stream for
-- both lanes, so a slice held on a stalled lane is passed over.
function next_slice(): slice_t;
begin
  if eligible(merge_pointer) then
    return merge_pointer;
  else
    return 1 - merge_pointer;
  end;
end;

ruleset l: lane_t do
  rule "merge takes an up lane"
    scenario = Credits & !hub_in_reset & isundefined(uplink[l].slice)
    & (l = 0 | !isundefined(uplink[0].slice))
    & eligible(next_slice())
  ==>
  var
    s: slice_t;
  begin
    s := next_slice();
    merge_pointer := 1 - s;
    uplink[l].behind := holds_slice(s);
    uplink[l].slice := s;
    if s = 0 then
      uplink[l].group := drain_queue[0].group;
      uplink[l].count := drain_queue[0].count;
      for i: drain_index_t do
        if i < DRAIN_DEPTH - 1 then
          drain_queue[i] := drain_queue[i + 1];
        end;
      end;
      undefine drain_queue[DRAIN_DEPTH - 1];
      drain_count := drain_count - 1;
    else
      uplink[l].group := 0;
      uplink[l].count := 1;
      other_drains := other_drains - 1;
    end;
  end;
end;

ruleset l: lane_t do
  rule "uplink lane transfers"
    scenario = Credits & !isundefined(uplink[l].slice) & (l = 1 | !lane0_stalled)
  ==>
  var
    s: slice_t;
  begin
    s := uplink[l].slice;
    assert !(uplink[l].behind & !isundefined(uplink[1 - l].slice) & uplink[1 - l].slice = s)
      "drains of one slice leave out of order";
    if s = 0 then
      outstanding[uplink[l].group] := outstanding[uplink[l].group] - uplink[l].count;
    else
      other_outstanding := other_outstanding - uplink[l].count;
    end;
    undefine uplink[l];
  end;
end;

rule "uplink lane 0 stalls"
  scenario = Credits & !quiet & !lane0_stalled & !isundefined(uplink[0].slice)
==>
begin
  lane0_stalled := true;
end;

rule "uplink lane 0 resumes"
  scenario = Credits & lane0_stalled
==>
begin
  lane0_stalled := false;
end;

-- Downward grants

function needs_slot(request: request_t): boolean;
begin
  return request.operation = WriteHi | request.operation = ReadWord;
end;

function access_waiting(): boolean;
begin
  return cfg_busy & !hub_waiting & isundefined(hub_reply.id)
       & !isundefined(hub_request.operation) & needs_slot(hub_request);
end;

rule "hub accepts a grant"
  scenario = Grants & !quiet & hub_ready() & isundefined(spine_slot.kind) & !access_waiting()
==>
begin
  for s: slice_t do
    assert phase[s] = Running "grant accepted while a slice is in reset";
  end;
  spine_slot.kind := Grant;
  spine_slot.count := GRANT_MAX;
  spine_slot.class_old := seen_word[ClassWord];
  spine_slot.class_new := pending_word(ClassWord);
  spine_slot.group_old := seen_word[GroupWord];
  spine_slot.group_new := pending_word(GroupWord);
end;

-- The hub holds grant_ready low for this cycle, which leaves the slot empty for the access.
rule "hub makes a slot for a weight access"
  scenario = Grants & !hub_in_reset & access_waiting() & isundefined(spine_slot.kind)
==>
begin
  spine_slot.kind := Access;
  spine_slot.request := hub_request;
  hub_waiting := true;
end;

rule "spine splits a slot"
  scenario = Grants & !isundefined(spine_slot.kind)
  & isundefined(dn_slot[0].kind) & isundefined(dn_slot[1].kind)
==>
var
  part: array [party_t] of share_t;
begin
  if spine_slot.kind = Grant then
    assert class_word = spine_slot.class_old | class_word = spine_slot.class_new
      "grant split by a class word it must not see";
    split(class_word, spine_slot.count, part);
    for s: slice_t do
      if part[s] != 0 then
        dn_slot[s] := spine_slot;
        dn_slot[s].count := part[s];
      end;
    end;
  elsif spine_slot.request.target = ClassWord then
    undefine hub_reply;
    hub_reply.response := Okay;
    hub_reply.id := spine_slot.request.id;
    if spine_slot.request.operation = WriteHi then
      class_word := make_word(class_staging, spine_slot.request.value);
      hub_reply.read := false;
    else
      hub_reply.read := true;
      hub_reply.word := class_word;
    end;
    hub_waiting := false;
  else
    dn_slot[0] := spine_slot;
  end;
  undefine spine_slot;
end;

ruleset s: slice_t do
  rule "slice splits a slot"
    scenario = Grants & !isundefined(dn_slot[s].kind)
  ==>
  var
    part: array [party_t] of share_t;
  begin
    assert phase[s] = Running | phase[s] = ResetPending "slot reached a slice in reset";
    if dn_slot[s].kind = Grant then
      if s = 0 then
        assert group_word[0] = dn_slot[0].group_old | group_word[0] = dn_slot[0].group_new
          "share split by a group word it must not see";
      end;
      split(group_word[s], dn_slot[s].count, part);
    else
      assert s = 0 & isundefined(slice_reply.id) "weight access in an unexpected slot";
      slice_reply.response := Okay;
      slice_reply.id := dn_slot[0].request.id;
      if dn_slot[0].request.operation = WriteHi then
        group_word[0] := make_word(group_staging, dn_slot[0].request.value);
        slice_reply.read := false;
      else
        slice_reply.read := true;
        slice_reply.word := group_word[0];
      end;
    end;
    undefine dn_slot[s];
  end;
end;

-- Configuration hub

rule "hub performs a spine or staging access"
  scenario = Grants & !hub_in_reset & cfg_busy & !hub_waiting & isundefined(hub_reply.id)
  & !isundefined(hub_request.operation) & !needs_slot(hub_request)
==>
begin
  hub_reply.id := hub_request.id;
  hub_reply.read := false;
  if hub_request.operation = WriteUnmapped then
    hub_reply.response := SlaveError;
  elsif hub_request.target = ClassWord then
    class_staging := hub_request.value;
    hub_reply.response := Okay;
  else
    slice_request := hub_request;
    hub_waiting := true;
    undefine hub_reply;
  end;
end;

rule "slice 0 takes a configuration request"
  scenario = Grants & !isundefined(slice_request.operation)
==>
begin
  assert phase[0] = Running | phase[0] = ResetPending "configuration request reached a slice in reset";
  assert isundefined(slice_reply.id) "configuration request while a response is pending";
  group_staging := slice_request.value;
  slice_reply.response := Okay;
  slice_reply.read := false;
  slice_reply.id := slice_request.id;
  undefine slice_request;
end;

rule "hub takes the slice response"
  scenario = Grants & !isundefined(slice_reply.id)
==>
begin
  if !hub_in_reset then
    assert hub_waiting "slice response the hub did not ask for";
    hub_reply := slice_reply;
    hub_waiting := false;
  end;
  undefine slice_reply;
end;

rule "hub delivers the response"
  scenario = Grants & !hub_in_reset & !isundefined(hub_reply.id)
==>
begin
  cfg_busy := false;
  if axi_state = AxiRequesting | axi_state = AxiWaiting then
    assert hub_reply.id = axi_request.id "response of another transaction";
    axi_reply := hub_reply;
    axi_state := AxiResponding;
    if hub_reply.response = Okay & master_request.operation != WriteUnmapped then
      if hub_reply.read then
        assert hub_reply.word = seen_word[master_request.target] "read returned a stale word";
      end;
      master_completes(master_request);
    end;
  elsif !isundefined(orphan.operation) then
    if hub_reply.response = Okay then
      master_completes(orphan);
    end;
    undefine orphan;
  end;
  undefine hub_reply;
  undefine hub_request;
end;

-- AXI4-Lite slave and master

ruleset operation: operation_t; target: target_t; value: half_choice_t do
  rule "master offers a transaction"
    scenario = Grants & !quiet & !master_open
    & (operation = WriteLo | operation = WriteHi | value = 0)
    & (operation != WriteUnmapped | target = ClassWord)
  ==>
  begin
    master_open := true;
    master_offering := true;
    master_core_reset := false;
    master_request.operation := operation;
    master_request.target := target;
    master_request.value := value;
    master_request.id := next_id;
    next_id := 1 - next_id;
  end;
end;

rule "slave accepts the transaction"
  scenario = Grants & axi_state = AxiIdle & master_offering & hub_ready() & !cfg_busy
==>
begin
  axi_request := master_request;
  axi_state := AxiRequesting;
  master_offering := false;
end;

rule "hub takes the request"
  scenario = Grants & axi_state = AxiRequesting & hub_ready() & !cfg_busy
==>
begin
  hub_request := axi_request;
  cfg_busy := true;
  axi_state := AxiWaiting;
end;

rule "master takes the response"
  scenario = Grants & axi_state = AxiResponding
==>
begin
  assert master_open & !master_offering "response without a transaction";
  assert axi_reply.id = master_request.id "response of another transaction";
  assert axi_reply.read = (master_request.operation = ReadWord) "response of the wrong kind";
  if master_request.operation = WriteUnmapped then
    assert axi_reply.response = SlaveError "unmapped access answered OKAY";
  elsif axi_reply.response = SlaveError then
    assert master_core_reset "SLVERR without a core reset";
  end;
  master_open := false;
  axi_state := AxiIdle;
  undefine axi_request;
  undefine axi_reply;
end;

-- Resets

procedure recount();
begin
  for g: group_t do
    outstanding[g] := credits_held(g);
  end;
  other_outstanding := other_held();
end;

rule "core reset"
  !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  hub_in_reset := true;
  for s: slice_t do
    if phase[s] != InReset then
      phase[s] := ResetPending;
    end;
  end;

  -- Clear the spine
  undefine uplink;
  merge_pointer := 0;
  lane0_stalled := false;
  recount();
  class_word := reset_word();
  class_staging := 0;
  undefine spine_slot;
  undefine hub_request;
  cfg_busy := false;
  hub_waiting := false;
  undefine hub_reply;

  -- End the open transaction with SLVERR
  if axi_state = AxiRequesting | axi_state = AxiWaiting then
    undefine axi_reply;
    axi_reply.response := SlaveError;
    axi_reply.read := axi_request.operation = ReadWord;
    axi_reply.id := axi_request.id;
    axi_state := AxiResponding;
    master_core_reset := true;
  end;
  seen_word[ClassWord] := make_word(1, 0);
  seen_word[GroupWord] := make_word(1, 0);
  seen_staging[ClassWord] := 0;
  seen_staging[GroupWord] := 0;
  undefine orphan;
end;

ruleset s: slice_t do
  rule "slice enters reset"
    phase[s] = ResetPending
  ==>
  begin
    phase[s] := InReset;
    undefine dn_slot[s];
    group_word[s] := reset_word();
    if s = 0 then
      undefine bank_queue;
      queue_count := 0;
      for g: group_t do
        accumulator[g] := 0;
      end;
      visit_due := false;
      undefine drain_queue;
      drain_count := 0;
      group_staging := 0;
      undefine slice_request;
      undefine slice_reply;
    else
      other_drains := 0;
    end;
    recount();
  end;
end;

-- The synchronized core reset is stretched, so the spine leaves reset
-- only after every slice has entered it.
rule "spine leaves reset"
  hub_in_reset & phase[0] != ResetPending & phase[1] != ResetPending
==>
begin
  hub_in_reset := false;
end;

ruleset s: slice_t do
  rule "slice leaves reset"
    phase[s] = InReset & !hub_in_reset
  ==>
  begin
    phase[s] := Initializing;
  end;
end;

ruleset s: slice_t do
  rule "slice raises init_done"
    phase[s] = Initializing
  ==>
  begin
    phase[s] := Running;
  end;
end;

rule "AXI4-Lite reset"
  scenario = Grants & !quiet & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if master_open & cfg_busy & !isundefined(hub_request.id) & hub_request.id = master_request.id then
    orphan := master_request;
  end;
  axi_state := AxiIdle;
  undefine axi_request;
  undefine axi_reply;
  master_open := false;
  master_offering := false;
  undefine master_request;
end;

-- Quiet environment

-- Once the environment stops sending, every credit, grant and transaction
-- must come to rest. The model is checked for states that get stuck, so a
-- quiet state without an enabled rule that is not idle is a deadlock.
function idle(): boolean;
begin
  return forall s: slice_t do phase[s] = Running end
       & !hub_in_reset
       & forall g: group_t do outstanding[g] = 0 end
       & other_outstanding = 0
       & !master_open
       & isundefined(spine_slot.kind)
       & forall s: slice_t do isundefined(dn_slot[s].kind) end
       & !cfg_busy;
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
  lane0_stalled := false;
end;

rule "quiet model is idle"
  quiet & idle()
==>
begin
end;

-- Properties

invariant "credit lost or counted twice"
  forall g: group_t do outstanding[g] = credits_held(g) end
  & other_outstanding = other_held();
