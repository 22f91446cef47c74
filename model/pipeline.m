-- lookup pipeline of one QP, one core cycle per step

const
  RING: 2;
  SEQS: 4;
  PSNS: 4;
  HALF: 2;
  MAX_COUNT: 1;
  CREDITS: 2;
  IN_FLIGHT: 2;

  -- design switches, all true in the checked design
  RETURN_UNUSED_CREDIT: true;
  REARM_COUNTS_FROM_ACCEPT: true;
  RESULT_BYPASS: true;
  STAMP_AT_ANSWER: true;
  STAMP_CHECKS_SLOT: true;
  SWEEP_CHECKS_UNCHANGED: true;
  ALLOCATION_CLEARS_MARK: true;
  DUPLICATE_CLEARS_MARK: true;

type
  psn_t: 0..PSNS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..RING-1;
  count_t: 1..MAX_COUNT;
  packet_t: 0..MAX_COUNT-1;
  fill_t: 0..RING;
  stage_t: 0..12;

  kind_t: enum { READ, ATOMIC };
  op_kind_t: enum { HEADER, REARM, SET_ERROR };
  qp_state_t: enum { QP_READY, QP_ERROR };
  syndrome_t: enum { PSN_SEQ, INVALID, ACCESS, OPERATIONAL };
  action_t: enum { DROP, NEW, NAK, DUPLICATE, DO_REARM, DO_ERROR };
  offer_t: enum { OFFER_NONE, OFFER_HEADER, OFFER_REARM, OFFER_SET_ERROR };
  -- slot visited by the sweep in a cycle, RING for none
  sweep_t: 0..RING;

  -- tag and result stand for the data words, old marks an entry from before a rearm
  entry_t: record
    kind: kind_t;
    psn: psn_t;
    count: count_t;
    tag: seq_t;
    old: boolean;
    result: boolean;
  end;

  qp_t: record
    state: qp_state_t;
    epsn: psn_t;
    tail: seq_t;
    filled: fill_t;
    gap: boolean;
  end;

  op_t: record
    stage: stage_t;
    kind: op_kind_t;
    header_kind: kind_t;
    psn: psn_t;
    count: count_t;
    credit: boolean;
    legal: boolean;
    stale: boolean;
    snapshot: qp_t;
    copies: array [slot_t] of entry_t;
    marks: array [slot_t] of boolean;
    action: action_t;
    ahead_free: boolean;
    seq: seq_t;
    syndrome: syndrome_t;
    nak_psn: psn_t;
    written: qp_t;
  end;

  descriptor_t: record
    seq: seq_t;
    entry: entry_t;
    fresh: boolean;
  end;

  read_t: record
    seq: seq_t;
    due: 0..4;
    fresh: boolean;
    entry: entry_t;
  end;

  atomic_t: record
    seq: seq_t;
    old: boolean;
    done: boolean;
  end;

var
  even: boolean;

  credits: 0..CREDITS;

  -- validator
  qp: qp_t;
  ring: array [slot_t] of entry_t;
  ops: array [0..IN_FLIGHT-1] of op_t;
  ops_used: 0..IN_FLIGHT;

  -- scheduler
  active: boolean;
  cursor: seq_t;
  cursor_packet: packet_t;
  answered: seq_t;
  sched_tail: seq_t;
  result_valid: array [slot_t] of boolean;
  nak_pending: boolean;
  nak_syndrome: syndrome_t;
  nak_psn: psn_t;
  descriptor_valid: boolean;
  descriptor: descriptor_t;
  read_valid: boolean;
  read: read_t;

  -- ring manager stamp table; timeout_zero is set while the register reads
  -- zero and marks are left
  timeout_zero: boolean;
  answered_state: array [slot_t] of boolean;
  aged: array [slot_t] of boolean;

  -- slots whose answered state or mark was written in the current cycle
  touched: array [slot_t] of boolean;

  -- executor
  atomics: array [0..CREDITS-1] of atomic_t;
  atomics_used: 0..CREDITS;
  accepted_atomics: 0..CREDITS;

function psn_add(a: psn_t; b: 0..PSNS): psn_t;
begin
  return (a + b) % PSNS;
end;

function psn_diff(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PSNS - b) % PSNS;
end;

function seq_add(a: seq_t; b: 0..SEQS): seq_t;
begin
  return (a + b) % SEQS;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function in_window(stage: stage_t; low: stage_t; high: stage_t): boolean;
begin
  return stage >= low & stage <= high;
end;

-- the ring slot of sequence s still holds it
function slot_holds(s: seq_t): boolean;
begin
  return !isundefined(ring[s % RING].tag) & ring[s % RING].tag = s;
end;

-- the sweep visits only where its write would change something, and the age
-- compare is left free, so a visit with the timeout set marks the entry
function sweep_visit_needed(k: sweep_t): boolean;
begin
  if k = RING then
    return true;
  end;
  if !timeout_zero then
    return answered_state[k] & !aged[k];
  end;
  return aged[k];
end;

function memory_waiting(): boolean;
begin
  for j: 0..CREDITS-1 do
    if j < atomics_used & !atomics[j].done then
      return true;
    end;
  end;
  return false;
end;

-- lookups see no mark while the timeout is zero
function aged_visible(k: slot_t): boolean;
begin
  return aged[k] & !timeout_zero;
end;

function in_stage(stage: stage_t): boolean;
begin
  for j: 0..IN_FLIGHT-1 do
    if j < ops_used & ops[j].stage = stage then
      return true;
    end;
  end;
  return false;
end;

function behind_cursor(s: seq_t): boolean;
begin
  return seq_diff(sched_tail, s) > seq_diff(sched_tail, cursor);
end;

-- the cursor entry was overwritten by a new request whose command is in cycle 11 now
function overwrite_pending(s: seq_t): boolean;
begin
  for j: 0..IN_FLIGHT-1 do
    if j < ops_used & ops[j].stage = 11 & ops[j].action = NEW
       & ops[j].seq = seq_add(s, RING) then
      return true;
    end;
  end;
  return false;
end;

procedure remove_op(i: 0..IN_FLIGHT-1);
begin
  for j: 0..IN_FLIGHT-2 do
    if j >= i & j + 1 < ops_used then
      ops[j] := ops[j + 1];
    end;
  end;
  ops_used := ops_used - 1;
  undefine ops[ops_used];
end;

procedure clear_nak();
begin
  nak_pending := false;
  undefine nak_syndrome;
  undefine nak_psn;
end;

procedure answered_follow();
begin
  if seq_diff(sched_tail, cursor) < seq_diff(sched_tail, answered) then
    answered := cursor;
  end;
end;

procedure drop_descriptor();
begin
  descriptor_valid := false;
  undefine descriptor;
end;

-- the cursor leaves entry s, first pass or replay
procedure stamp(s: seq_t);
begin
  if STAMP_AT_ANSWER & (!STAMP_CHECKS_SLOT | slot_holds(s)) then
    answered_state[s % RING] := true;
    aged[s % RING] := false;
    touched[s % RING] := true;
  end;
end;

-- pipeline cycle 9
procedure decide(var o: op_t);
var d: psn_t;
    s: seq_t;
    found: boolean;
    w: qp_t;
begin
  w := o.snapshot;
  o.action := DROP;

  if o.kind = REARM then
    o.action := DO_REARM;
    w.state := QP_READY;
    w.epsn := 0;
    w.tail := 0;
    w.filled := 0;
    w.gap := false;
  elsif o.kind = SET_ERROR then
    o.action := DO_ERROR;
    w.state := QP_ERROR;
  elsif w.state = QP_READY then
    d := psn_diff(o.psn, w.epsn);
    if d = 0 then
      if seq_diff(w.tail, answered) >= RING then
        assert !o.legal "ring full NAK for a legal request";
        o.action := NAK;
        o.syndrome := INVALID;
        o.nak_psn := o.psn;
        w.state := QP_ERROR;
      else
        o.action := NEW;
        o.seq := w.tail;
        w.tail := seq_add(w.tail, 1);
        if w.filled < RING then
          w.filled := w.filled + 1;
        end;
        w.epsn := psn_add(w.epsn, o.count);
        w.gap := false;
      end;
    elsif d < HALF then
      if !w.gap then
        o.action := NAK;
        o.syndrome := PSN_SEQ;
        o.nak_psn := w.epsn;
        w.gap := true;
      end;
    else
      found := false;
      for age: 1..RING do
        if !found & age <= w.filled then
          s := seq_diff(w.tail, age);
          if psn_diff(o.psn, o.copies[s % RING].psn) < o.copies[s % RING].count then
            found := true;
            if !o.marks[s % RING] then
              o.action := DUPLICATE;
              o.seq := s;
            end;
          end;
        end;
      end;
    end;
  end;

  o.written := w;
end;

-- pipeline cycle 11, applied after this cycle's issue
procedure command(o: op_t);
var q: psn_t;
    s: seq_t;
begin
  switch o.action
  case NEW:
    s := o.seq;
    sched_tail := seq_add(s, 1);
    result_valid[s % RING] := false;
    if nak_pending & nak_syndrome = PSN_SEQ then
      clear_nak();
    end;
    if cursor = seq_diff(s, RING) then
      cursor := seq_diff(s, RING - 1);
      cursor_packet := 0;
      answered_follow();
      drop_descriptor();
    end;
    if cursor = s & cursor_packet = 0 then
      descriptor_valid := true;
      descriptor.seq := s;
      descriptor.entry := ring[s % RING];
      descriptor.fresh := false;
    end;
  case DUPLICATE:
    s := o.seq;
    for age: 1..RING do
      if seq_diff(sched_tail, s) >= age then
        answered_state[seq_diff(sched_tail, age) % RING] := false;
        if DUPLICATE_CLEARS_MARK then
          aged[seq_diff(sched_tail, age) % RING] := false;
        end;
        touched[seq_diff(sched_tail, age) % RING] := true;
      end;
    end;
    q := psn_diff(o.psn, o.copies[s % RING].psn);
    if seq_diff(sched_tail, s) > seq_diff(sched_tail, cursor)
       | (s = cursor & q < cursor_packet) then
      cursor := s;
      cursor_packet := q;
      descriptor_valid := true;
      descriptor.seq := s;
      descriptor.entry := o.copies[s % RING];
      descriptor.fresh := true;
    end;
  case NAK:
    nak_pending := true;
    nak_syndrome := o.syndrome;
    nak_psn := o.nak_psn;
  case DO_REARM:
    cursor := 0;
    cursor_packet := 0;
    answered := 0;
    sched_tail := 0;
    for k: slot_t do
      result_valid[k] := false;
    end;
    clear_nak();
    drop_descriptor();
    read_valid := false;
    undefine read;
    active := true;
    undefine ring;
    for k: slot_t do
      answered_state[k] := false;
      aged[k] := false;
      touched[k] := true;
    end;
    for j: 0..CREDITS-1 do
      if j < atomics_used then
        atomics[j].old := true;
      end;
    end;
    for j: 0..IN_FLIGHT-1 do
      if j < ops_used then
        for m: slot_t do
          if !isundefined(ops[j].copies[m].tag) then
            ops[j].copies[m].old := true;
          end;
        end;
      end;
    end;
  case DO_ERROR:
    active := false;
    clear_nak();
    drop_descriptor();
    read_valid := false;
    undefine read;
  else
  end;
end;

startstate
begin
  even := true;

  credits := CREDITS;

  qp.state := QP_READY;
  qp.epsn := 0;
  qp.tail := 0;
  qp.filled := 0;
  qp.gap := false;
  undefine ring;
  undefine ops;
  ops_used := 0;

  active := true;
  cursor := 0;
  cursor_packet := 0;
  answered := 0;
  sched_tail := 0;
  for k: slot_t do
    result_valid[k] := false;
  end;
  clear_nak();
  drop_descriptor();
  read_valid := false;
  undefine read;

  undefine atomics;
  atomics_used := 0;
  accepted_atomics := 0;

  timeout_zero := false;
  for k: slot_t do
    answered_state[k] := false;
    aged[k] := false;
    touched[k] := false;
  end;
end;

-- one core cycle; the offered source, memory and builder readiness are free inputs

ruleset offer: offer_t; kind: kind_t; psn: psn_t; count: count_t;
        memory_done: boolean; builder_ready: boolean;
        sweep: sweep_t do
  rule "core cycle"
    (offer = OFFER_HEADER | (kind = READ & psn = 0 & count = 1))
    & (kind = READ | count = 1)
    & (even | offer = OFFER_NONE)
    & (!memory_done | memory_waiting())
    & sweep_visit_needed(sweep)
  ==>
  var o: op_t;
      i: 0..IN_FLIGHT;
      k: slot_t;
      held_atomics: 0..CREDITS;
      free_credits: 0..CREDITS;
      blocked: boolean;
      wrote_slot: 0..RING;
      found: boolean;
      issued: boolean;
      result_slot: 0..RING;
      done_slot: 0..RING;
      sweep_mark: boolean;
      sweep_tag: seq_t;
  begin
    -- the arbiter sees registers as they stand at the start of the cycle
    if REARM_COUNTS_FROM_ACCEPT then
      held_atomics := accepted_atomics;
    else
      held_atomics := atomics_used;
    end;
    free_credits := credits;

    -- sweep reads one stamp at the start of the cycle and writes its mark at the end
    sweep_mark := sweep < RING & !timeout_zero;
    if sweep_mark then
      sweep_tag := ring[sweep].tag;
    end;

    wrote_slot := RING;
    result_slot := RING;
    done_slot := RING;
    issued := false;

    -- scheduler: descriptor read return
    if read_valid then
      if read.due = 0 then
        if active & descriptor_valid = false & read.seq = cursor & cursor != sched_tail then
          descriptor_valid := true;
          descriptor.seq := read.seq;
          descriptor.entry := read.entry;
          descriptor.fresh := read.fresh;
        end;
        read_valid := false;
        undefine read;
      else
        read.due := read.due - 1;
      end;
    end;

    -- scheduler: issue one packet, from its own copy of the entry
    if builder_ready & active then
      if cursor != sched_tail & descriptor_valid & descriptor.seq = cursor then
        k := cursor % RING;
        assert slot_holds(cursor) | overwrite_pending(cursor)
          "scheduler answers an entry the ring no longer holds";
        assert descriptor.entry.tag = cursor & !descriptor.entry.old
          "packet built from another entry's descriptor";
        if descriptor.entry.kind = READ then
          issued := true;
          if cursor_packet + 1 = descriptor.entry.count then
            stamp(cursor);
            cursor := seq_add(cursor, 1);
            cursor_packet := 0;
            answered_follow();
            drop_descriptor();
          else
            cursor_packet := cursor_packet + 1;
          end;
        elsif result_valid[k] then
          if !descriptor.fresh then
            drop_descriptor();
          else
            assert !isundefined(descriptor.entry.result)
              "saved atomic result sent before it was written";
            issued := true;
            stamp(cursor);
            cursor := seq_add(cursor, 1);
            cursor_packet := 0;
            answered_follow();
            drop_descriptor();
          end;
        end;
      elsif cursor = sched_tail & nak_pending then
        issued := true;
        clear_nak();
      end;
    end;

    -- executor memory side, oldest first since all atomics share one address
    if memory_done then
      found := false;
      for j: 0..CREDITS-1 do
        if !found & j < atomics_used & !atomics[j].done then
          atomics[j].done := true;
          found := true;
        end;
      end;
    end;

    -- odd cycles: executor result write, held while cycle 3 reads the same QP's row
    if !even & atomics_used > 0 & atomics[0].done & !in_stage(3) then
      assert !atomics[0].old & slot_holds(atomics[0].seq)
        "stale atomic result written into a rearmed or reused slot";
      assert isundefined(ring[atomics[0].seq % RING].result) "atomic executed twice";
      ring[atomics[0].seq % RING].result := true;
      result_slot := atomics[0].seq % RING;
      done_slot := result_slot;
      for j: 0..CREDITS-2 do
        if j + 1 < atomics_used then
          atomics[j] := atomics[j + 1];
        end;
      end;
      atomics_used := atomics_used - 1;
      undefine atomics[atomics_used];
      credits := credits + 1;
      accepted_atomics := accepted_atomics - 1;
    end;

    -- pipeline stages
    for j: 0..IN_FLIGHT-1 do
      if j < ops_used then
        o := ops[j];
        switch o.stage
        case 1:
          o.snapshot := qp;
          o.stale := false;
        case 3:
          -- ring read, address in cycle 3
          assert result_slot = RING "ring read and write of one row in one cycle";
          o.copies := ring;
        case 8:
          -- only the entry that a duplicate will match needs its mark
          for m: slot_t do
            if o.kind = HEADER & !isundefined(o.copies[m].tag)
               & psn_diff(o.psn, o.snapshot.epsn) >= HALF
               & psn_diff(o.psn, o.copies[m].psn) < o.copies[m].count then
              o.marks[m] := aged_visible(m);
            end;
          end;
        case 9:
          decide(o);
          undefine o.snapshot;
          undefine o.legal;
          undefine o.marks;
          if o.action != DUPLICATE then
            undefine o.copies;
          end;
        case 10:
          assert !o.stale "pipeline write-back over a newer QP state";
          qp := o.written;
          undefine o.written;
          undefine o.stale;
          for m: 0..IN_FLIGHT-1 do
            if m != j & m < ops_used & in_window(ops[m].stage, 1, 9) then
              ops[m].stale := true;
            end;
          end;
          if o.action = NEW then
            ring[o.seq % RING].kind := o.header_kind;
            ring[o.seq % RING].psn := o.psn;
            ring[o.seq % RING].count := o.count;
            ring[o.seq % RING].tag := o.seq;
            ring[o.seq % RING].old := false;
            undefine ring[o.seq % RING].result;
            wrote_slot := o.seq % RING;
            answered_state[o.seq % RING] := !STAMP_AT_ANSWER;
            if ALLOCATION_CLEARS_MARK then
              aged[o.seq % RING] := false;
            end;
            touched[o.seq % RING] := true;
          end;
        else
        end;

        -- executor result bypass into the entry copies, cycles 5 to 9
        if RESULT_BYPASS & in_window(o.stage, 5, 9) & result_slot < RING
           & !isundefined(o.copies[result_slot].tag) then
          o.copies[result_slot].result := ring[result_slot].result;
        end;
        ops[j] := o;
      end;
    end;

    -- scheduler: descriptor read on even cycles, held while cycle 10 writes that row
    if even & active & !read_valid & cursor != sched_tail & wrote_slot != cursor % RING
       & !(descriptor_valid & descriptor.seq = cursor) then
      read_valid := true;
      read.seq := cursor;
      read.due := 3;
      read.fresh := result_valid[cursor % RING];
      read.entry := ring[cursor % RING];
    end;

    -- done notification
    if done_slot < RING then
      result_valid[done_slot] := true;
    end;

    -- commands and issue of cycles 11 and 12
    i := 0;
    while i < ops_used do
      if ops[i].stage = 11 then
        ops[i].ahead_free := active & cursor = sched_tail & cursor_packet = 0;
        command(ops[i]);
        undefine ops[i].copies;
        undefine ops[i].psn;
        undefine ops[i].count;
        undefine ops[i].syndrome;
        undefine ops[i].nak_psn;
        i := i + 1;
      elsif ops[i].stage = 12 then
        if ops[i].action = NEW & ops[i].header_kind = READ
           & builder_ready & ops[i].ahead_free then
          -- the 12-cycle figure, when the scheduler had nothing ahead
          assert issued "new read not issued in cycle 12";
        end;
        if ops[i].action = NEW & ops[i].header_kind = ATOMIC then
          assert atomics_used < CREDITS "executor command without a credit";
          atomics[atomics_used].seq := ops[i].seq;
          atomics[atomics_used].old := false;
          atomics[atomics_used].done := false;
          atomics_used := atomics_used + 1;
        elsif ops[i].credit & RETURN_UNUSED_CREDIT then
          credits := credits + 1;
          accepted_atomics := accepted_atomics - 1;
        end;
        remove_op(i);
      else
        i := i + 1;
      end;
    end;

    -- advance
    for j: 0..IN_FLIGHT-1 do
      if j < ops_used then
        ops[j].stage := ops[j].stage + 1;
      end;
    end;

    -- sweep write, only to an entry left alone since the read
    if sweep < RING & !(SWEEP_CHECKS_UNCHANGED & touched[sweep]) then
      if sweep_mark then
        assert answered_state[sweep] & slot_holds(sweep_tag) & behind_cursor(sweep_tag)
          "sweep marks an entry that is unanswered or at or after the cursor";
        aged[sweep] := true;
      else
        aged[sweep] := false;
      end;
    end;
    for m: slot_t do
      touched[m] := false;
    end;

    -- with every mark cleared, timeout zero acts as a timeout that never
    -- expires, so the model goes on as if the host had set it again
    if timeout_zero & forall k: slot_t do !aged[k] end then
      timeout_zero := false;
    end;

    -- acceptance, even cycles; the offered source stands for the round-robin winner
    blocked := false;
    for j: 0..IN_FLIGHT-1 do
      if j < ops_used & in_window(ops[j].stage, 2, 11) then
        blocked := true;
      end;
    end;
    if offer != OFFER_NONE & !blocked & ops_used < IN_FLIGHT
       & !(offer = OFFER_HEADER & kind = ATOMIC & free_credits = 0)
       & !(offer = OFFER_REARM & held_atomics > 0) then
      undefine o;
      o.stage := 1;
      o.stale := false;
      o.credit := false;
      if offer = OFFER_HEADER then
        o.kind := HEADER;
        o.header_kind := kind;
        o.psn := psn;
        o.count := count;
        if kind = ATOMIC then
          o.credit := true;
          credits := credits - 1;
          accepted_atomics := accepted_atomics + 1;
        end;
        -- the requester completed the entry this one replaces
        o.legal := qp.state = QP_READY & psn = qp.epsn
                   & seq_diff(qp.tail, answered) < RING;
      elsif offer = OFFER_REARM then
        o.kind := REARM;
      else
        o.kind := SET_ERROR;
      end;
      ops[ops_used] := o;
      ops_used := ops_used + 1;
    end;

    even := !even;
  end;
end;

-- a host write of the timeout register lands at a cycle boundary
rule "host writes zero to the timeout"
  !timeout_zero
  & exists k: slot_t do aged[k] end
==>
begin
  timeout_zero := true;
end;

invariant "answered pointer inside the ring"
  seq_diff(sched_tail, answered) <= RING;

invariant "cursor inside the ring"
  !active | seq_diff(sched_tail, cursor) <= RING;

invariant "answered state only behind the cursor"
  forall k: slot_t do
    !active | !answered_state[k]
    | (!isundefined(ring[k].tag) & behind_cursor(ring[k].tag))
  end;

-- the ring manager keeps one state per entry, so a mark implies an answer
invariant "marks only on answered entries"
  forall k: slot_t do
    !aged[k] | answered_state[k]
  end;

invariant "marks only on entries answered once"
  forall k: slot_t do
    !aged[k]
    | (!isundefined(ring[k].tag)
       & seq_diff(sched_tail, ring[k].tag) > seq_diff(sched_tail, answered))
  end;

invariant "credits conserved"
  credits + accepted_atomics = CREDITS;

-- deadlock: the port queue can always drain and every posted atomic finishes
liveness "credits come back"
  credits = CREDITS;

liveness "scheduler catches up"
  !active | (cursor = sched_tail & !nak_pending);
