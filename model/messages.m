-- one requester and one responder QP over a lossy, duplicating link pair

const
  RING: 2;
  SEQS: 4;
  PSNS: 8;
  HALF: 4;
  MAX_COUNT: 2;
  LINK: 2;
  VALUES: 2;

  -- design switches, all true in the checked design
  AGE_FROM_ANSWER: true;
  DUPLICATE_CLEARS_ANSWERED: true;
  DUPLICATE_CLEARS_MARK: true;

type
  psn_t: 0..PSNS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..RING-1;
  count_t: 1..MAX_COUNT;
  packet_t: 0..MAX_COUNT-1;
  fill_t: 0..RING;
  value_t: 0..VALUES-1;
  kind_t: enum { READ, ATOMIC };
  syndrome_t: enum { PSN_SEQ, INVALID, ACCESS, OPERATIONAL };
  opcode_t: enum { READ_FIRST, READ_MIDDLE, READ_LAST, READ_ONLY, ATOMIC_ACK, NAK };

  request_t: record
    kind: kind_t;
    psn: psn_t;
    count: count_t;
  end;

  -- tag is the responder's entry sequence number, standing in for the payload
  response_t: record
    opcode: opcode_t;
    psn: psn_t;
    tag: seq_t;
    result: value_t;
    syndrome: syndrome_t;
  end;

  outstanding_t: record
    kind: kind_t;
    psn: psn_t;
    count: count_t;
    got: 0..MAX_COUNT;
    expect: value_t;
  end;

  entry_t: record
    kind: kind_t;
    psn: psn_t;
    count: count_t;
    result: value_t;
  end;

var
  -- links
  request_link: array [0..LINK-1] of request_t;
  request_used: 0..LINK;
  response_link: array [0..LINK-1] of response_t;
  response_used: 0..LINK;

  -- requester
  next_psn: psn_t;
  next_serial: seq_t;
  posted_atomics: value_t;
  outstanding: array [0..RING-1] of outstanding_t;
  outstanding_used: fill_t;

  -- validator
  qp_ready: boolean;
  epsn: psn_t;
  tail: seq_t;
  filled: fill_t;
  gap: boolean;
  ring: array [slot_t] of entry_t;

  -- ring manager stamp table, answered state and aged mark of each slot
  answered_state: array [slot_t] of boolean;
  aged: array [slot_t] of boolean;

  -- scheduler
  cursor: seq_t;
  cursor_packet: packet_t;
  answered: seq_t;
  sched_tail: seq_t;
  result_valid: array [slot_t] of boolean;
  nak_pending: boolean;
  nak_syndrome: syndrome_t;
  nak_psn: psn_t;
  nak_after: seq_t;

  -- executor and host memory, every value held relative to memory
  exec_queue: array [0..RING-1] of seq_t;
  exec_used: fill_t;
  memory: value_t;

  -- checker state
  sent_valid: boolean;
  sent_seq: seq_t;
  sent_packet: packet_t;

function psn_add(a: psn_t; b: 0..PSNS): psn_t;
begin
  return (a + b) % PSNS;
end;

function psn_diff(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PSNS - b) % PSNS;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function seq_add(a: seq_t; b: 0..SEQS): seq_t;
begin
  return (a + b) % SEQS;
end;

-- a sequence number still held in the ring
function held(s: seq_t): boolean;
begin
  return seq_diff(tail, s) >= 1 & seq_diff(tail, s) <= filled;
end;

function behind_cursor(s: seq_t): boolean;
begin
  return seq_diff(sched_tail, s) > seq_diff(sched_tail, cursor);
end;

-- every response of entry s has reached the requester in order
function requester_completed(s: seq_t): boolean;
begin
  return seq_diff(tail, s) > seq_diff(tail, seq_diff(next_serial, outstanding_used));
end;

-- a request in flight falls in entry s
function in_flight(s: seq_t): boolean;
begin
  for i: 0..LINK-1 do
    if i < request_used
       & psn_diff(request_link[i].psn, ring[s % RING].psn) < ring[s % RING].count then
      return true;
    end;
  end;
  return false;
end;

-- the requester never sends again for an entry it has completed, so a mark
-- that no request in flight can read is idle and is cleared
procedure forget_idle_marks();
var s: seq_t;
begin
  for age: 1..RING do
    s := seq_diff(tail, age);
    if age <= filled & requester_completed(s) & !in_flight(s) then
      aged[s % RING] := false;
    end;
  end;
end;

-- requester expects this psn next
function expected_psn(): psn_t;
begin
  if outstanding_used = 0 then
    return next_psn;
  end;
  return psn_add(outstanding[0].psn, outstanding[0].got);
end;

procedure send_request(m: request_t);
begin
  assert request_used < LINK "request link overflow";
  request_link[request_used] := m;
  request_used := request_used + 1;
end;

procedure pop_request();
begin
  for i: 0..LINK-2 do
    if i + 1 < request_used then
      request_link[i] := request_link[i + 1];
    end;
  end;
  request_used := request_used - 1;
  undefine request_link[request_used];
end;

procedure send_response(m: response_t);
begin
  assert response_used < LINK "response link overflow";
  response_link[response_used] := m;
  response_used := response_used + 1;
end;

procedure pop_response();
begin
  for i: 0..LINK-2 do
    if i + 1 < response_used then
      response_link[i] := response_link[i + 1];
    end;
  end;
  response_used := response_used - 1;
  undefine response_link[response_used];
end;

-- scheduler commands

procedure answered_follow();
begin
  -- answered = max(answered, cursor) in sequence order, measured back from the tail
  if seq_diff(sched_tail, cursor) < seq_diff(sched_tail, answered) then
    answered := cursor;
  end;
end;

procedure command_new(s: seq_t);
begin
  sched_tail := seq_add(s, 1);
  result_valid[s % RING] := false;

  -- the expected psn has arrived, so a sequence NAK still waiting is stale
  if nak_pending & nak_syndrome = PSN_SEQ then
    nak_pending := false;
    undefine nak_syndrome;
    undefine nak_psn;
    undefine nak_after;
  end;

  if cursor = seq_diff(s, RING) then
    cursor := seq_diff(s, RING - 1);
    cursor_packet := 0;
    answered_follow();
  end;
end;

procedure command_duplicate(s: seq_t; p: psn_t);
var q: psn_t;
begin
  if DUPLICATE_CLEARS_ANSWERED then
    for age: 1..RING do
      if seq_diff(sched_tail, s) >= age then
        answered_state[seq_diff(sched_tail, age) % RING] := false;
        if DUPLICATE_CLEARS_MARK then
          aged[seq_diff(sched_tail, age) % RING] := false;
        end;
      end;
    end;
  end;

  q := psn_diff(p, ring[s % RING].psn);
  if seq_diff(sched_tail, s) > seq_diff(sched_tail, cursor)
     | (s = cursor & q < cursor_packet) then
    cursor := s;
    cursor_packet := q;
    sent_valid := false;
    undefine sent_seq;
    undefine sent_packet;
  end;
end;

procedure command_nak(syndrome: syndrome_t; p: psn_t);
begin
  nak_pending := true;
  nak_syndrome := syndrome;
  nak_psn := p;
  nak_after := sched_tail;
end;

-- validator decision
procedure validate(m: request_t);
var d: psn_t;
    s: seq_t;
    found: boolean;
    e: entry_t;
begin
  if !qp_ready then
    return;
  end;

  d := psn_diff(m.psn, epsn);

  if d = 0 then
    if seq_diff(tail, answered) >= RING then
      qp_ready := false;
      command_nak(INVALID, m.psn);
      return;
    end;

    -- allocate at the tail
    s := tail;
    e.kind := m.kind;
    e.psn := m.psn;
    e.count := m.count;
    undefine e.result;
    ring[s % RING] := e;
    answered_state[s % RING] := !AGE_FROM_ANSWER;
    aged[s % RING] := false;
    tail := seq_add(tail, 1);
    if filled < RING then
      filled := filled + 1;
    end;
    epsn := psn_add(epsn, m.count);
    gap := false;
    command_new(s);
    if m.kind = ATOMIC then
      assert exec_used < RING "executor queue overflow";
      exec_queue[exec_used] := s;
      exec_used := exec_used + 1;
    end;

  elsif d < HALF then
    if !gap then
      gap := true;
      command_nak(PSN_SEQ, epsn);
    end;

  else
    -- youngest matching entry
    found := false;
    for age: 1..RING do
      if !found & age <= filled then
        s := seq_diff(tail, age);
        if psn_diff(m.psn, ring[s % RING].psn) < ring[s % RING].count then
          found := true;

          -- an aged entry counts as no match, so the duplicate is dropped
          if !aged[s % RING] then
            command_duplicate(s, m.psn);
          end;
        end;
      end;
    end;
  end;
end;

-- memory advances by one; every other value moves back instead, so memory
-- stays at zero and states that differ only by an offset coincide
procedure shift_values();
begin
  posted_atomics := (posted_atomics + VALUES - 1) % VALUES;
  for i: 0..RING-1 do
    if i < outstanding_used & outstanding[i].kind = ATOMIC then
      outstanding[i].expect := (outstanding[i].expect + VALUES - 1) % VALUES;
    end;
  end;
  for k: slot_t do
    if !isundefined(ring[k].result) then
      ring[k].result := (ring[k].result + VALUES - 1) % VALUES;
    end;
  end;
  for i: 0..LINK-1 do
    if i < response_used & !isundefined(response_link[i].result) then
      response_link[i].result := (response_link[i].result + VALUES - 1) % VALUES;
    end;
  end;
end;

-- requester check of one response
procedure requester_take(m: response_t);
var d: psn_t;
    span: psn_t;
    e: psn_t;
    index: 0..RING;
    offset: psn_t;
    o: outstanding_t;
    want: opcode_t;
begin
  e := expected_psn();
  d := psn_diff(m.psn, e);
  span := psn_diff(next_psn, e);

  if m.opcode = NAK then
    assert m.syndrome = PSN_SEQ "legal request got a fatal NAK";
    assert d >= HALF | d <= span "NAK beyond the requests sent";
    return;
  end;

  -- older than expected, a replay the requester already has
  if d >= HALF then
    return;
  end;
  assert d < span "response beyond the requests sent";

  -- locate the request that owns this psn
  index := RING;
  for i: 0..RING-1 do
    if index = RING & i < outstanding_used then
      offset := psn_diff(m.psn, outstanding[i].psn);
      if offset < outstanding[i].count then
        index := i;
      end;
    end;
  end;
  assert index < RING "response psn in no outstanding request";
  o := outstanding[index];
  offset := psn_diff(m.psn, o.psn);
  assert m.tag = seq_diff(next_serial, outstanding_used - index) "response carries another request's data";

  if o.kind = ATOMIC then
    assert m.opcode = ATOMIC_ACK "atomic answered with a read response";
    assert m.result = o.expect "atomic result not the value of its only execution";
  else
    if o.count = 1 then
      want := READ_ONLY;
    elsif offset = 0 then
      want := READ_FIRST;
    elsif offset = o.count - 1 then
      want := READ_LAST;
    else
      want := READ_MIDDLE;
    end;
    assert m.opcode = want "read packet with the wrong opcode";
  end;

  -- in order only, a later packet waits for a retry
  if d = 0 then
    outstanding[0].got := outstanding[0].got + 1;
    if outstanding[0].got = outstanding[0].count then
      for i: 0..RING-2 do
        if i + 1 < outstanding_used then
          outstanding[i] := outstanding[i + 1];
        end;
      end;
      outstanding_used := outstanding_used - 1;
      undefine outstanding[outstanding_used];
    end;
  end;
end;

startstate
begin
  undefine request_link;
  request_used := 0;
  undefine response_link;
  response_used := 0;

  next_psn := 0;
  next_serial := 0;
  posted_atomics := 0;
  undefine outstanding;
  outstanding_used := 0;

  qp_ready := true;
  epsn := 0;
  tail := 0;
  filled := 0;
  gap := false;
  undefine ring;
  for k: slot_t do
    answered_state[k] := false;
    aged[k] := false;
  end;

  cursor := 0;
  cursor_packet := 0;
  answered := 0;
  sched_tail := 0;
  for k: slot_t do
    result_valid[k] := false;
  end;
  nak_pending := false;
  undefine nak_syndrome;
  undefine nak_psn;
  undefine nak_after;

  undefine exec_queue;
  exec_used := 0;
  memory := 0;

  sent_valid := false;
  undefine sent_seq;
  undefine sent_packet;
end;

-- requester posts

ruleset kind: kind_t; count: count_t do
  rule "requester posts"
    outstanding_used < RING & request_used < LINK
    & (kind = READ | count = 1)
  ==>
  var m: request_t;
  begin
    m.kind := kind;
    m.psn := next_psn;
    m.count := count;
    outstanding[outstanding_used].kind := kind;
    outstanding[outstanding_used].psn := next_psn;
    outstanding[outstanding_used].count := count;
    outstanding[outstanding_used].got := 0;
    if kind = ATOMIC then
      outstanding[outstanding_used].expect := posted_atomics;
      posted_atomics := (posted_atomics + 1) % VALUES;
    else
      undefine outstanding[outstanding_used].expect;
    end;
    outstanding_used := outstanding_used + 1;
    next_psn := psn_add(next_psn, count);
    next_serial := seq_add(next_serial, 1);
    send_request(m);
  end;
end;

-- requester times out and retries one request from its first missing packet
ruleset i: 0..RING-1 do
  rule "requester retries"
    i < outstanding_used & request_used < LINK
  ==>
  var m: request_t;
  begin
    m.kind := outstanding[i].kind;
    m.psn := psn_add(outstanding[i].psn, outstanding[i].got);
    m.count := outstanding[i].count - outstanding[i].got;
    send_request(m);
  end;
end;

-- links: deliver, lose, duplicate (deliver and keep)

rule "request delivered"
  request_used > 0
==>
var m: request_t;
begin
  m := request_link[0];
  pop_request();
  validate(m);
  forget_idle_marks();
end;

rule "request duplicated"
  request_used > 0
==>
begin
  validate(request_link[0]);
end;

rule "request lost"
  request_used > 0
==>
begin
  pop_request();
  forget_idle_marks();
end;

rule "response delivered"
  response_used > 0
==>
var m: response_t;
begin
  m := response_link[0];
  pop_response();
  requester_take(m);
end;

rule "response duplicated"
  response_used > 0
==>
begin
  requester_take(response_link[0]);
end;

rule "response lost"
  response_used > 0
==>
begin
  pop_response();
end;

-- executor completes the oldest atomic, all to one address

rule "executor completes"
  exec_used > 0
==>
var s: seq_t;
begin
  s := exec_queue[0];
  assert held(s) "executor writes a slot that no longer holds its atomic";
  ring[s % RING].result := memory;
  shift_values();
  result_valid[s % RING] := true;
  for i: 0..RING-2 do
    if i + 1 < exec_used then
      exec_queue[i] := exec_queue[i + 1];
    end;
  end;
  exec_used := exec_used - 1;
  undefine exec_queue[exec_used];
end;

-- scheduler answers one packet

rule "scheduler answers"
  response_used < LINK
  & ((cursor != sched_tail
      & (ring[cursor % RING].kind = READ | result_valid[cursor % RING]))
     | (cursor = sched_tail & nak_pending))
==>
var m: response_t;
    e: entry_t;
begin
  undefine m;
  if cursor != sched_tail then
    e := ring[cursor % RING];
    m.psn := psn_add(e.psn, cursor_packet);
    m.tag := cursor;
    if e.kind = ATOMIC then
      m.opcode := ATOMIC_ACK;
      m.result := e.result;
    elsif e.count = 1 then
      m.opcode := READ_ONLY;
    elsif cursor_packet = 0 then
      m.opcode := READ_FIRST;
    elsif cursor_packet = e.count - 1 then
      m.opcode := READ_LAST;
    else
      m.opcode := READ_MIDDLE;
    end;

    -- ring psns are contiguous, so position order is psn order
    if sent_valid then
      assert (cursor = sent_seq & cursor_packet > sent_packet)
        | (seq_diff(cursor, sent_seq) >= 1 & seq_diff(cursor, sent_seq) <= RING)
        "responses out of psn order";
    end;
    sent_valid := true;
    sent_seq := cursor;
    sent_packet := cursor_packet;

    if e.kind = ATOMIC | cursor_packet + 1 = e.count then
      if AGE_FROM_ANSWER then
        answered_state[cursor % RING] := true;
        aged[cursor % RING] := false;
      end;
      cursor := seq_add(cursor, 1);
      cursor_packet := 0;
      answered_follow();
    else
      cursor_packet := cursor_packet + 1;
    end;
  else
    assert seq_diff(sched_tail, answered) <= seq_diff(sched_tail, nak_after)
      "NAK ahead of an earlier answer";
    m.opcode := NAK;
    m.psn := nak_psn;
    m.syndrome := nak_syndrome;
    nak_pending := false;
    undefine nak_syndrome;
    undefine nak_psn;
    undefine nak_after;
  end;
  send_response(m);
end;

-- aging stands for a timeout longer than the requester's retry horizon, so
-- an entry that the cursor has left ages only once the requester has all its
-- responses, while an answered state set any other way bounds nothing. Only
-- entries that a request in flight can still look up are aged.
ruleset age: 1..RING do
  rule "entry ages"
    age <= filled
    & answered_state[seq_diff(tail, age) % RING]
    & !aged[seq_diff(tail, age) % RING]
    & (requester_completed(seq_diff(tail, age)) | !behind_cursor(seq_diff(tail, age)))
    & in_flight(seq_diff(tail, age))
  ==>
  begin
    aged[seq_diff(tail, age) % RING] := true;
  end;
end;

-- ownership: the cursor and answered pointer stay on entries the ring holds
invariant "cursor inside the ring"
  seq_diff(sched_tail, cursor) <= filled;

invariant "answered pointer inside the ring"
  seq_diff(sched_tail, answered) <= filled;

invariant "scheduler tail follows the validator"
  sched_tail = tail;

invariant "ring psns contiguous"
  forall age: 1..RING-1 do
    age >= filled
    | ring[seq_diff(tail, age) % RING].psn
      = psn_add(ring[seq_diff(tail, age + 1) % RING].psn, ring[seq_diff(tail, age + 1) % RING].count)
  end;

invariant "ring ends at the expected psn"
  filled = 0
  | epsn = psn_add(ring[seq_diff(tail, 1) % RING].psn, ring[seq_diff(tail, 1) % RING].count);

-- ownership: a slot is reused only after the requester completed its old entry
invariant "requester and responder agree on the oldest live request"
  outstanding_used = 0
  | seq_diff(tail, seq_diff(next_serial, outstanding_used)) <= filled
  | !qp_ready;

-- ownership: no entry at or after the cursor can age
invariant "answered state only behind the cursor"
  forall age: 1..RING do
    age > filled
    | !answered_state[seq_diff(tail, age) % RING]
    | behind_cursor(seq_diff(tail, age))
  end;

-- the ring manager keeps one state per entry, so a mark implies an answer
invariant "marks only on answered entries"
  forall age: 1..RING do
    age > filled
    | !aged[seq_diff(tail, age) % RING]
    | answered_state[seq_diff(tail, age) % RING]
  end;

-- ownership: an aged entry is one the requester no longer needs
invariant "aged entries completed by the requester"
  !qp_ready
  | forall age: 1..RING do
      age > filled
      | !aged[seq_diff(tail, age) % RING]
      | requester_completed(seq_diff(tail, age))
    end;

-- deadlock: from every state the requester can still finish everything it posted
liveness "requester drains"
  outstanding_used = 0;
