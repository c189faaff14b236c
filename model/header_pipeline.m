const
  MESSAGES: 2;
  FRAGMENTS: 2;
  WHEEL: 5;
  SERVICE_SLOT: 4;

type
  message_t: scalarset(MESSAGES);
  fragment_t: scalarset(FRAGMENTS);
  wheel_t: 0..WHEEL-1;
  wait_t: 0..2;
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
  check_waiting: boolean;
  check_wait: wait_t;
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
    if writes(h3) & h3.message = h2.message then
      cover "row taken from H3" true;
      next3.row := computing;
    elsif written.valid & written.message = h2.message then
      cover "row taken from the last write" true;
      next3.row := written.row;
    end;
  else
    clear_entry(next3);
  end;

  -- H1 slot: a header, or the request generator and the sweep in turn
  reader := h1;
  if h1.valid then
    context_port := context_port + 1;
  else
    reader.valid := true;
    reader.message := reader_message;
    undefine reader.fragment;
    undefine reader.row;
    if check_waiting & check_turn then
      if check_wait > 0 then
        cover "check served after losing a service slot to the sweep" true;
      end;
      reader.kind := check;
      check_waiting := false;
      check_wait := 0;
      check_turn := false;
    else
      reader.kind := sweep;
      check_turn := true;
    end;
    context_port := context_port + 1;
  end;
  assert context_port <= 1 "context macro used twice in one cycle";
  assert write_port <= 1 "bitmap write port used twice in one cycle";

  -- macro read at the edge, before the write at the same edge
  next2 := reader;
  next2.row := macro[reader.message];

  if next_written.valid then
    macro[next_written.message] := next_written.row;
  end;

  if check_waiting then
    if wheel = SERVICE_SLOT then
      assert check_wait < 2 "check kept from the context macro for two service slots";
      check_wait := check_wait + 1;
    end;
  elsif check_arrives & !(reader.kind = check) then
    check_waiting := true;
    check_wait := 0;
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
  check_waiting := false;
  check_wait := 0;
  check_turn := true;
end;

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
