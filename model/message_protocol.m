const
  MESSAGES: 1;
  FRAGMENTS: 3;
  HEAP_CAPACITY: 2;
  RTX_CREDITS: 1;
  IN_FLIGHT: 2;
  INCARNATIONS: 4;

type
  message_t: 0..MESSAGES-1;
  fragment_t: 0..FRAGMENTS-1;
  span_t: 1..FRAGMENTS;
  key_t: 0..FRAGMENTS;
  incarnation_t: 0..INCARNATIONS-1;
  live_t: 0..HEAP_CAPACITY;
  credit_t: 0..RTX_CREDITS;
  heap_index_t: 0..HEAP_CAPACITY-1;
  slot_index_t: 0..IN_FLIGHT-1;
  occupancy_t: 0..IN_FLIGHT;
  reserved_t: 0..HEAP_CAPACITY+IN_FLIGHT+2;
  row_t: array [fragment_t] of boolean;

  state_t: enum { closed, opened, dropped };
  kind_t: enum { full, trimmed, opening, sweep, check };

  range_t: record
    valid: boolean;
    message: message_t;
    first: fragment_t;
    count: span_t;
    key: key_t;
    incarnation: incarnation_t;
  end;

  descriptor_t: record
    kind: kind_t;
    message: message_t;
    fragment: fragment_t;
    incarnation: incarnation_t;
    refused: boolean;
    range: range_t;
    credit: boolean;
  end;

  message_record_t: record
    state: state_t;
    live: live_t;
    incarnation: incarnation_t;
    context: incarnation_t;
    received: row_t;
    trimmed: row_t;
    awaiting: row_t;
    expired: boolean;
    drop_sent: boolean;
  end;

var
  message: array [message_t] of message_record_t;
  heap: array [heap_index_t] of range_t;
  pending: range_t;
  held: range_t;
  held_credit: boolean;
  pipeline: array [slot_index_t] of descriptor_t;
  occupancy: occupancy_t;
  credits: credit_t;
  outstanding: credit_t;
  quiet: boolean;

function received_count(m: message_t): key_t;
var n: key_t;
begin
  n := 0;
  for f: fragment_t do
    if message[m].received[f] then n := n + 1; end;
  end;
  return n;
end;

function heap_size(): 0..HEAP_CAPACITY;
var n: 0..HEAP_CAPACITY;
begin
  n := 0;
  for i: heap_index_t do
    if heap[i].valid then n := n + 1; end;
  end;
  return n;
end;

function root_key(): key_t;
var k: key_t;
begin
  k := FRAGMENTS;
  for i: heap_index_t do
    if heap[i].valid & heap[i].key < k then k := heap[i].key; end;
  end;
  return k;
end;

function in_range(r: range_t; f: fragment_t): boolean;
begin
  return r.valid & f >= r.first & f < r.first + r.count;
end;

-- ranges in the heap, in the range register and in checks on their way to H5
function ranges_of(m: message_t): reserved_t;
var n: reserved_t;
begin
  n := 0;
  for i: heap_index_t do
    if heap[i].valid & heap[i].message = m then n := n + 1; end;
  end;
  if held.valid & held.message = m then n := n + 1; end;
  for s: slot_index_t do
    if s < occupancy then
      if pipeline[s].kind = check & pipeline[s].range.message = m then n := n + 1; end;
    end;
  end;
  return n;
end;

function reserved(): reserved_t;
var n: reserved_t;
begin
  n := heap_size();
  if pending.valid then n := n + 1; end;
  if held.valid then n := n + 1; end;
  for s: slot_index_t do
    if s < occupancy then
      if pipeline[s].kind = check then n := n + 1; end;
    end;
  end;
  return n;
end;

function covered(m: message_t; f: fragment_t): boolean;
var found: boolean;
begin
  found := false;
  if pending.valid then
    if pending.message = m & in_range(pending, f) then found := true; end;
  end;
  if held.valid then
    if held.message = m & in_range(held, f) then found := true; end;
  end;
  for i: heap_index_t do
    if heap[i].valid then
      if heap[i].message = m & in_range(heap[i], f) then found := true; end;
    end;
  end;
  for s: slot_index_t do
    if s < occupancy then
      if pipeline[s].kind = check then
        if pipeline[s].range.message = m & in_range(pipeline[s].range, f) then found := true; end;
      end;
    end;
  end;
  return found;
end;

function credits_reserved(): reserved_t;
var n: reserved_t;
begin
  n := 0;
  if held.valid & held_credit then n := n + 1; end;
  for s: slot_index_t do
    if s < occupancy then
      if pipeline[s].kind = check & pipeline[s].credit then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_range(var r: range_t);
begin
  r.valid := false;
  undefine r.message;
  undefine r.first;
  undefine r.count;
  undefine r.key;
  undefine r.incarnation;
end;

-- entries are kept sorted by key, first and count, so equal heaps are one state
procedure sort_heap();
var t: range_t;
begin
  for i: heap_index_t do
    for j: heap_index_t do
      if i < j then
        if !heap[i].valid & heap[j].valid
           | heap[i].valid & heap[j].valid
             & (heap[j].key < heap[i].key
                | heap[j].key = heap[i].key & heap[j].message < heap[i].message
                | heap[j].key = heap[i].key & heap[j].message = heap[i].message
                  & heap[j].first < heap[i].first
                | heap[j].key = heap[i].key & heap[j].message = heap[i].message
                  & heap[j].first = heap[i].first & heap[j].count < heap[i].count) then
          t := heap[i];
          heap[i] := heap[j];
          heap[j] := t;
        end;
      end;
    end;
  end;
end;

procedure insert(r: range_t);
var done: boolean;
begin
  done := false;
  for i: heap_index_t do
    if !done & !heap[i].valid then
      heap[i] := r;
      done := true;
    end;
  end;
  assert done "insert into a full heap despite the reservation";
  sort_heap();
end;

procedure drop(m: message_t);
begin
  assert message[m].state = opened "drop of a message that is not open";
  message[m].state := dropped;
  message[m].drop_sent := true;
end;

procedure place(m: message_t; incarnation: incarnation_t);
begin
  assert incarnation = message[m].incarnation "placement for another incarnation";
  assert !message[m].drop_sent "placement command after the drop event";
end;

procedure close_pending();
var r: range_t; m: message_t;
begin
  r := pending;
  m := r.message;
  clear_range(pending);
  if message[m].state = opened then
    r.key := received_count(m);
    insert(r);
    message[m].live := message[m].live + 1;
  else
    cover "pending range of a message no longer open discarded" true;
  end;
end;

procedure return_credit();
begin
  assert credits < RTX_CREDITS "credit count above RTX_CREDITS";
  credits := credits + 1;
end;

procedure take_full(d: descriptor_t);
var m: message_t;
begin
  m := d.message;
  if message[m].state = opened then
    assert d.incarnation = message[m].incarnation "header acts on another incarnation";
    if message[m].expired then
      cover "drop at a full header" true;
      drop(m);
    else
      if message[m].received[d.fragment] then
        cover "full fragment placed again" true;
      end;
      message[m].received[d.fragment] := true;
      message[m].awaiting[d.fragment] := false;
      place(m, d.incarnation);
      if received_count(m) = FRAGMENTS then
        cover "message complete" true;
        message[m].state := closed;
      end;
    end;
  end;
end;

-- a trimmed header of a fragment already received starts or joins no range,
-- while one trimmed again after its request does
procedure take_trimmed(d: descriptor_t);
var m: message_t; f: fragment_t;
begin
  m := d.message;
  f := d.fragment;
  if message[m].state = opened then
    assert d.incarnation = message[m].incarnation "header acts on another incarnation";
    if message[m].expired then
      cover "drop at a trimmed header" true;
      drop(m);
    elsif message[m].received[f] then
      cover "trimmed header of a received fragment" true;
    else
      if message[m].trimmed[f] & !message[m].awaiting[f] then
        cover "fragment trimmed again after its request" true;
      end;
      if message[m].awaiting[f] then
        cover "fragment trimmed again before its request" true;
      end;
      message[m].trimmed[f] := true;
      message[m].awaiting[f] := true;
      if pending.valid then
        cover "trimmed range extended" true;
        pending.count := pending.count + 1;
      elsif reserved() = HEAP_CAPACITY then
        cover "full heap drops the message" true;
        drop(m);
      else
        pending.valid := true;
        pending.message := m;
        pending.first := d.fragment;
        pending.count := 1;
        undefine pending.key;
        pending.incarnation := d.incarnation;
      end;
    end;
  end;
end;

-- ghost numbers are kept relative to the current incarnation, which is always 0
procedure renumber(m: message_t; base: incarnation_t);
begin
  message[m].incarnation := (message[m].incarnation + INCARNATIONS - base) % INCARNATIONS;
  message[m].context := (message[m].context + INCARNATIONS - base) % INCARNATIONS;
  for i: heap_index_t do
    if heap[i].valid & heap[i].message = m then
      heap[i].incarnation := (heap[i].incarnation + INCARNATIONS - base) % INCARNATIONS;
    end;
  end;
  if held.valid & held.message = m then
    held.incarnation := (held.incarnation + INCARNATIONS - base) % INCARNATIONS;
  end;
  if pending.valid & pending.message = m then
    pending.incarnation := (pending.incarnation + INCARNATIONS - base) % INCARNATIONS;
  end;
  for s: slot_index_t do
    if s < occupancy then
      if pipeline[s].message = m then
        pipeline[s].incarnation := (pipeline[s].incarnation + INCARNATIONS - base) % INCARNATIONS;
      end;
      if pipeline[s].kind = check then
        if pipeline[s].range.message = m then
          pipeline[s].range.incarnation := (pipeline[s].range.incarnation + INCARNATIONS - base) % INCARNATIONS;
        end;
      end;
    end;
  end;
end;

procedure take_open(d: descriptor_t);
var m: message_t;
begin
  m := d.message;
  if d.refused then
    cover "open refused" true;
  else
    if message[m].state = opened then
      cover "open message opened again" true;
    end;
    message[m].state := opened;
    message[m].incarnation := d.incarnation;
    renumber(m, d.incarnation);
    for f: fragment_t do
      message[m].received[f] := false;
      message[m].trimmed[f] := false;
      message[m].awaiting[f] := false;
    end;
    message[m].expired := false;
    message[m].drop_sent := false;
  end;
end;

procedure take_sweep(d: descriptor_t);
var m: message_t;
begin
  m := d.message;
  if message[m].state = opened then
    assert d.incarnation = message[m].incarnation "sweep acts on another incarnation";
    if message[m].expired then
      cover "drop at the sweep" true;
      drop(m);
    end;
  end;
end;

procedure take_check(d: descriptor_t);
var r: range_t; m: message_t; missing: boolean; k: key_t;
begin
  r := d.range;
  m := r.message;
  missing := false;
  for f: fragment_t do
    if in_range(r, f) & !message[m].received[f] then missing := true; end;
  end;
  k := received_count(m);

  if message[m].state != opened then
    cover "range of a closed or dropped message retired at the check" true;
    if d.credit then return_credit(); end;
    message[m].live := message[m].live - 1;
  elsif !d.credit then
    error "range of an open message checked without a credit";
  elsif !missing then
    cover "range repaired since its start retired at the check" true;
    return_credit();
    message[m].live := message[m].live - 1;
  elsif message[m].expired then
    cover "drop at the check" true;
    drop(m);
    return_credit();
    message[m].live := message[m].live - 1;
  elsif heap_size() > 0 & k > root_key() then
    cover "range inserted again" true;
    r.key := k;
    insert(r);
    return_credit();
  else
    assert r.incarnation = message[m].incarnation "request for another incarnation";
    assert missing "request for a range received in full";
    for f: fragment_t do
      if in_range(r, f) then
        assert message[m].trimmed[f] "request for a fragment never trimmed in this incarnation";
        if message[m].received[f] then
          cover "request includes a fragment repaired since its start" true;
        end;
        message[m].awaiting[f] := false;
      end;
    end;
    cover "request sent" true;
    outstanding := outstanding + 1;
    message[m].live := message[m].live - 1;
  end;
end;

function in_flight(m: message_t; k: kind_t): boolean;
var found: boolean;
begin
  found := false;
  for s: slot_index_t do
    if s < occupancy then
      if pipeline[s].kind = k & pipeline[s].message = m & !pipeline[s].refused then found := true; end;
    end;
  end;
  return found;
end;

procedure enter(d: descriptor_t);
begin
  pipeline[occupancy] := d;
  occupancy := occupancy + 1;
end;

function new_descriptor(k: kind_t; m: message_t): descriptor_t;
var d: descriptor_t;
begin
  d.kind := k;
  d.message := m;
  undefine d.fragment;
  d.incarnation := message[m].context;
  d.refused := false;
  clear_range(d.range);
  undefine d.credit;
  return d;
end;

startstate
begin
  for m: message_t do
    message[m].state := closed;
    message[m].live := 0;
    message[m].incarnation := 0;
    message[m].context := 0;
    for f: fragment_t do
      message[m].received[f] := false;
      message[m].trimmed[f] := false;
      message[m].awaiting[f] := false;
    end;
    message[m].expired := false;
    message[m].drop_sent := false;
  end;
  for i: heap_index_t do
    clear_range(heap[i]);
  end;
  clear_range(pending);
  clear_range(held);
  undefine held_credit;
  for s: slot_index_t do
    undefine pipeline[s];
  end;
  occupancy := 0;
  credits := RTX_CREDITS;
  outstanding := 0;
  quiet := false;
end;

-- header link
ruleset m: message_t; f: fragment_t; cut: boolean do
  rule "fragment header at H1"
    !quiet & occupancy < IN_FLIGHT
  ==>
  var d: descriptor_t;
  begin
    d := new_descriptor(cut ? trimmed : full, m);
    d.fragment := f;
    enter(d);
  end;
end;

-- the open is decided here, because its own H1 writes the context
ruleset m: message_t do
  rule "open at H1"
    !quiet & occupancy < IN_FLIGHT
  ==>
  var d: descriptor_t;
  begin
    d := new_descriptor(opening, m);
    d.refused := message[m].live > 0
                 | pending.valid & pending.message = m
                 | in_flight(m, trimmed) & (message[m].state = opened | in_flight(m, opening));
    if !d.refused then
      if message[m].state != opened & in_flight(m, trimmed) then
        cover "open accepted behind a trimmed header of a closed message" true;
      end;
      message[m].context := (message[m].context + 1) % INCARNATIONS;
      d.incarnation := message[m].context;
    end;
    enter(d);
  end;
end;

-- free H1 cycles
ruleset m: message_t do
  rule "sweep at H1"
    occupancy < IN_FLIGHT
  ==>
  begin
    enter(new_descriptor(sweep, m));
  end;
end;

rule "check at H1"
  held.valid & occupancy < IN_FLIGHT
==>
var d: descriptor_t;
begin
  assert held.incarnation = message[held.message].context "check reads another incarnation's context";
  d := new_descriptor(check, held.message);
  d.range := held;
  d.credit := held_credit;
  clear_range(held);
  undefine held_credit;
  enter(d);
end;

-- decisions, in slot order
rule "slot at H5"
  occupancy > 0
==>
var d: descriptor_t;
begin
  d := pipeline[0];
  for s: slot_index_t do
    if s < IN_FLIGHT - 1 then pipeline[s] := pipeline[s + 1]; end;
  end;
  undefine pipeline[IN_FLIGHT - 1];
  occupancy := occupancy - 1;

  -- checks and sweep visits of the service slot leave the pending range alone
  if pending.valid & d.kind != check & d.kind != sweep then
    if !(d.kind = trimmed & d.message = pending.message
         & d.fragment = pending.first + pending.count
         & message[d.message].state = opened & !message[d.message].expired
         & !message[d.message].received[d.fragment]) then
      close_pending();
    end;
  end;

  switch d.kind
    case full: take_full(d);
    case trimmed: take_trimmed(d);
    case opening: take_open(d);
    case sweep: take_sweep(d);
    case check: take_check(d);
  else
    error "unknown descriptor at H5";
  end;
end;

rule "empty header slot at H5"
  pending.valid
==>
begin
  close_pending();
end;

-- request generator
ruleset i: heap_index_t do
  rule "remove root"
    !held.valid & heap[i].valid & heap[i].key = root_key()
    & (message[heap[i].message].state != opened | credits > 0)
  ==>
  begin
    held := heap[i];
    clear_range(heap[i]);
    sort_heap();
    held_credit := message[held.message].state = opened;
    if held_credit then
      credits := credits - 1;
    else
      cover "stale root removed without a credit" true;
    end;
  end;
end;

rule "credit return"
  outstanding > 0
==>
begin
  outstanding := outstanding - 1;
  return_credit();
end;

-- slack abstracted: time passes the latest start
ruleset m: message_t do
  rule "slack expires"
    !quiet & message[m].state = opened & !message[m].expired
  ==>
  begin
    message[m].expired := true;
  end;
end;

rule "link goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & occupancy = 0 & heap_size() = 0 & !held.valid & !pending.valid
  & outstanding = 0 & credits = RTX_CREDITS
==>
begin
end;

invariant "every range belongs to the current incarnation"
  forall i: heap_index_t do
    heap[i].valid -> heap[i].incarnation = message[heap[i].message].incarnation
  end
  & (held.valid -> held.incarnation = message[held.message].incarnation)
  & (pending.valid -> pending.incarnation = message[pending.message].incarnation)
  & forall s: slot_index_t do
    s < occupancy & pipeline[s].kind = check
      -> pipeline[s].range.incarnation = message[pipeline[s].range.message].incarnation
  end;

invariant "live count equals ranges in the heap, the register and checks"
  forall m: message_t do
    message[m].live = ranges_of(m)
  end;

invariant "heap reservation holds"
  reserved() <= HEAP_CAPACITY;

invariant "credits are conserved"
  credits + outstanding + credits_reserved() = RTX_CREDITS;

invariant "every trimmed fragment not yet requested is in a range"
  forall m: message_t do
    message[m].state = opened
      -> forall f: fragment_t do message[m].awaiting[f] -> covered(m, f) end
  end;

liveness "ranges drain and credits return"
  heap_size() = 0 & !held.valid & !pending.valid & credits = RTX_CREDITS;

liveness "every trimmed fragment of an open message, also one trimmed again, is requested or received"
  forall m: message_t do
    message[m].state = opened -> forall f: fragment_t do !message[m].awaiting[f] end
  end;
