const
  MESSAGES: 2;
  FRAGMENTS: 2;
  WHEEL: 5;
  SERVICE_SLOT: 4;
  PLACES: 4;
  SWEEP_BOUND: 10;
  AGE_LIMIT: 15;

  -- faults that make sets for its fault runs
  ALTERNATING_GRANT: false;

type
  message_t: scalarset(MESSAGES);
  fragment_t: scalarset(FRAGMENTS);
  wheel_t: 0..WHEEL-1;
  count_t: 0..PLACES;
  age_t: 0..AGE_LIMIT;
  bits_t: array [fragment_t] of boolean;

  row_t: record
    received: bits_t;
    trimmed: bits_t;
  end;

  kind_t: enum { full, trimmed, opening, refused, check, sweep };

  entry_t: record
    valid: boolean;
    kind: kind_t;
    message: message_t;
    fragment: fragment_t;
    row: row_t;
  end;

  write_t: record
    valid: boolean;
    message: message_t;
    row: row_t;
  end;

var
  wheel: wheel_t;
  h2: entry_t;
  h3: entry_t;
  written: write_t;
  macro: array [message_t] of row_t;
  reference: array [message_t] of row_t;
  checks_waiting: count_t;
  sweep_age: age_t;

  -- turn of the alternating grant, constant otherwise
  check_turn: boolean;

function empty_row(): row_t;
var r: row_t;
begin
  for f: fragment_t do
    r.received[f] := false;
    r.trimmed[f] := false;
  end;
  return r;
end;

function writes(e: entry_t): boolean;
begin
  return e.valid & (e.kind = full | e.kind = trimmed | e.kind = opening);
end;

function updated(e: entry_t): row_t;
var r: row_t;
begin
  r := e.row;
  switch e.kind
    case full:
      r.received[e.fragment] := true;
    case trimmed:
      r.trimmed[e.fragment] := true;
    case opening:
      r := empty_row();
  else
    error "no row update for this entry";
  end;
  return r;
end;

function matches(m: message_t; r: row_t): boolean;
begin
  return r = reference[m];
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.message;
  undefine e.fragment;
  undefine e.row;
end;

-- the reference takes arrivals one at a time in slot order, straight from the last reference
procedure record_arrival(e: entry_t);
var r: entry_t;
begin
  r := e;
  r.row := reference[e.message];
  reference[e.message] := updated(r);
end;

-- one core_clk cycle; h1 is the descriptor at H1, or invalid when the link left the slot empty
procedure cycle(h1: entry_t; check_arrives: boolean; reader_message: message_t);
var
  next2: entry_t;
  next3: entry_t;
  next_written: write_t;
  computing: row_t;
  context_port: 0..2;
  write_port: 0..1;
  reader: entry_t;
  free: boolean;
  to_service: 1..WHEEL;
  due: boolean;
  check_grant: boolean;
  sweep_grant: boolean;
begin
  context_port := 0;
  write_port := 0;
  next_written.valid := false;
  undefine next_written.message;
  undefine next_written.row;

  -- H3 update and write-back
  if writes(h3) then
    computing := updated(h3);
    record_arrival(h3);
    assert matches(h3.message, computing) "row written back differs from the arrivals since the open";
    write_port := write_port + 1;
    next_written.valid := true;
    next_written.message := h3.message;
    next_written.row := computing;
  elsif h3.valid & (h3.kind = check | h3.kind = sweep) then
    if h3.kind = check & written.valid & written.message = h3.message then
      cover "check row includes the header ahead" true;
    end;
    assert matches(h3.message, h3.row) "check or sweep reads a row without an earlier header's update";
  end;

  -- H2 merge, newest first
  if h2.valid then
    next3 := h2;
    if h2.kind = check & h3.valid & h3.kind = check then
      cover "check reads its row right behind another check" true;
    end;
    if writes(h3) & h3.message = h2.message then
      cover "row taken from H3" true;
      next3.row := computing;
    elsif written.valid & written.message = h2.message then
      cover "row taken from the last write" true;
      if h2.kind = check & h3.valid & h3.kind = check then
        cover "check right behind a check takes the last write" true;
      end;
      next3.row := written.row;
    end;
  else
    clear_entry(next3);
  end;

  -- grant of a free cycle
  free := !h1.valid;
  to_service := (SERVICE_SLOT - wheel + WHEEL - 1) % WHEEL + 1;
  due := sweep_age + to_service > SWEEP_BOUND;
  if ALTERNATING_GRANT then
    check_grant := free & checks_waiting > 0 & check_turn;
  else
    check_grant := free & checks_waiting > 0 & !due;
  end;
  sweep_grant := free & !check_grant;

  assert !(free & checks_waiting > 0 & !due) | check_grant "waiting check passed over in a free cycle the sweep does not need";
  if check_grant & h2.valid & h2.kind = check then
    cover "checks enter H1 in consecutive cycles" true;
  end;
  if check_grant & wheel = SERVICE_SLOT then
    cover "check takes the service slot" true;
  end;
  if check_grant & wheel != SERVICE_SLOT then
    cover "check takes an empty header slot" true;
  end;
  if sweep_grant & checks_waiting > 0 then
    cover "sweep takes a free cycle over a waiting check" true;
  end;
  if sweep_grant & sweep_age = 10 then
    cover "sweep visits ten cycles apart" true;
  end;

  -- H1 slot: a header, a check or a sweep visit
  reader := h1;
  if free then
    reader.valid := true;
    reader.kind := (check_grant ? check : sweep);
    reader.message := reader_message;
    undefine reader.fragment;
    undefine reader.row;
  end;
  context_port := context_port + 1;
  assert context_port <= 1 "context macro used twice in one cycle";
  assert write_port <= 1 "bitmap write port used twice in one cycle";

  -- macro read at the edge, before the write at the same edge
  next2 := reader;
  next2.row := macro[reader.message];

  if next_written.valid then
    macro[next_written.message] := next_written.row;
  end;

  -- a range removed in this cycle waits from the next, and a grant frees no place
  if check_arrives & checks_waiting < PLACES then
    checks_waiting := checks_waiting + 1;
  end;
  if check_grant then
    checks_waiting := checks_waiting - 1;
  end;
  if sweep_grant then
    sweep_age := 1;
  elsif sweep_age < AGE_LIMIT then
    sweep_age := sweep_age + 1;
  end;
  if ALTERNATING_GRANT & free then
    check_turn := !check_grant;
  end;

  h2 := next2;
  h3 := next3;
  written := next_written;
  wheel := (wheel + 1) % WHEEL;
end;

startstate
begin
  wheel := 0;
  clear_entry(h2);
  clear_entry(h3);
  written.valid := false;
  undefine written.message;
  undefine written.row;
  for m: message_t do
    macro[m] := empty_row();
    reference[m] := empty_row();
  end;
  checks_waiting := 0;
  sweep_age := 1;
  check_turn := true;
end;

invariant "sweep visits at most ten cycles apart"
  sweep_age <= 10;

ruleset m: message_t; f: fragment_t; cut: boolean; arrives: boolean do
  rule "fragment header at H1"
    wheel != SERVICE_SLOT
  ==>
  var h1: entry_t;
  begin
    h1.valid := true;
    h1.kind := (cut ? trimmed : full);
    h1.message := m;
    h1.fragment := f;
    undefine h1.row;
    cycle(h1, arrives, m);
  end;
end;

ruleset m: message_t; accepted: boolean; arrives: boolean do
  rule "open at H1"
    wheel != SERVICE_SLOT
  ==>
  var h1: entry_t;
  begin
    h1.valid := true;
    h1.kind := (accepted ? opening : refused);
    h1.message := m;
    undefine h1.fragment;
    undefine h1.row;
    cycle(h1, arrives, m);
  end;
end;

ruleset arrives: boolean; other: message_t do
  rule "no header at H1"
  var h1: entry_t;
  begin
    clear_entry(h1);
    cycle(h1, arrives, other);
  end;
end;
