-- SAILOR-BPI ordering rules at message level: segments, PDUs, keys and the quarantine

const
  FLOWS: 2;
  PDUS: 2;
  DESCS: 2;
  SLOTS: 3;
  SEQS: 3;       -- sequences 0 and 2 share parity 0
  CONFIGS: 3;
  GAPS: 1;

  -- readings of the specification, see README.rst
  STRICT_ORDER: false;
  OVERFLOW_BEHIND_HELD: false;
  TIMEOUT_IN_FLOW_ORDER: true;
  ACTKEY_CLEARS_OTHER: true;
  REPLAY_RECHECKS_KEY: true;
  TAKEN_COUNTS_AS_HELD: true;

  -- faults for make model-broken
  BROKEN_HOLD: false;
  BROKEN_LIVE: false;

type
  flow_t: scalarset(FLOWS);
  pdu_t: 0..PDUS-1;
  pdu_n: 0..PDUS;
  desc_t: 0..DESCS-1;
  desc_n: 0..DESCS;
  slot_n: 0..SLOTS;
  size_t: 1..2;
  seq_t: 0..SEQS-1;
  parity_t: 0..1;

  place_t: enum { WAITING, IN_FLIGHT, HELD, DELIVERED, DROPPED };
  code_t: enum { OK, CRC_ERROR, SEQUENCE_GAP, TIMEOUT, OVERFLOW };
  frame_t: enum { NO_FRAME, LIVE, QUARANTINED, SKIPPED };
  segment_t: enum { NO_SEGMENT, AT_HEAD, IN_SEGMENT };
  engine_t: enum { IDLE, TAKEN };

  pdu_r: record
    place: place_t;
    seq: seq_t;
    key_good: boolean;
  end;

  -- parser fields of a flow's context
  context_r: record
    frame: frame_t;
    next: pdu_n;
    current: pdu_t;
    desc: desc_t;
  end;

  -- descriptors are kept oldest first
  desc_r: record
    flow: flow_t;
    pdu: pdu_t;
    size: size_t;
    complete: boolean;
    key_valid: boolean;
    aborted: boolean;
    expired: boolean;
    gone: boolean;
    trailing: 0..PDUS-1;    -- OVERFLOW drops kept behind it (OVERFLOW_BEHIND_HELD)
  end;

var
  pdu: array [flow_t] of array [pdu_t] of pdu_r;
  context: array [flow_t] of context_r;

  segment: segment_t;
  segment_flow: flow_t;
  segment_cut: boolean;
  segment_empty: boolean;
  configs: 0..CONFIGS;
  gaps: 0..GAPS;

  key_valid: array [parity_t] of boolean;
  key_seq: array [parity_t] of seq_t;

  desc: array [desc_t] of desc_r;
  count: desc_n;
  slots_used: slot_n;
  engine: engine_t;
  engine_desc: desc_t;

-- key table

function parity(s: seq_t): parity_t;
begin
  return s % 2;
end;

function key_good_for(s: seq_t): boolean;
begin
  return key_valid[parity(s)] & key_seq[parity(s)] = s;
end;

-- quarantine

function present(d: desc_t): boolean;
begin
  return d < count & !desc[d].gone;
end;

function seq_of(d: desc_t): seq_t;
begin
  return pdu[desc[d].flow][desc[d].pdu].seq;
end;

function oldest_of_flow(d: desc_t): boolean;
begin
  return forall e: desc_t do !(e < d & present(e) & desc[e].flow = desc[d].flow) end;
end;

function replayable(d: desc_t): boolean;
begin
  return present(d) & desc[d].complete & (desc[d].key_valid | desc[d].aborted) & oldest_of_flow(d);
end;

function droppable(d: desc_t): boolean;
begin
  return present(d) & desc[d].complete & !desc[d].aborted & !desc[d].key_valid & desc[d].expired
         & (!TIMEOUT_IN_FLOW_ORDER | oldest_of_flow(d));
end;

function flow_has_held(f: flow_t): boolean;
begin
  return exists d: desc_t do
    present(d) & desc[d].flow = f & (TAKEN_COUNTS_AS_HELD | !(engine = TAKEN & engine_desc = d))
  end;
end;

function hold(f: flow_t): boolean;
begin
  if BROKEN_HOLD then
    return exists d: desc_t do present(d) & desc[d].flow = f & desc[d].key_valid end;
  endif;
  return exists d: desc_t do replayable(d) & desc[d].flow = f end;
end;

function youngest_of_flow(f: flow_t): desc_t;
var
  found: desc_t;
begin
  for d: desc_t do
    if present(d) then
      if desc[d].flow = f then
        found := d;
      endif;
    endif;
  end;
  return found;
end;

function ring_slots(): slot_n;
var
  total: 0..DESCS*2;
begin
  total := 0;
  for d: desc_t do
    if d < count then
      total := total + desc[d].size;
    endif;
  end;
  return total;
end;

function holders(f: flow_t; p: pdu_t): desc_n;
var
  n: desc_n;
begin
  n := 0;
  for d: desc_t do
    if present(d) then
      if desc[d].flow = f & desc[d].pdu <= p & p <= desc[d].pdu + desc[d].trailing then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- status word into the order queue

function has_left(f: flow_t; p: pdu_t): boolean;
begin
  return pdu[f][p].place = DELIVERED | pdu[f][p].place = DROPPED;
end;

-- Egress releases jobs strictly in order-queue order and nothing here waits on it, so the order
-- of a flow is checked when its status word enters the queue. OVERFLOW leaves where the parser
-- makes it, also ahead of held PDUs, so only STRICT_ORDER holds it to arrival order.
procedure release(f: flow_t; p: pdu_t; c: code_t);
begin
  assert pdu[f][p].place = IN_FLIGHT | pdu[f][p].place = HELD
    "status word for a PDU neither in flight nor held";
  if STRICT_ORDER | c != OVERFLOW then
    assert forall q: pdu_t do q >= p | has_left(f, q) end
      "status words of a flow out of arrival order";
  endif;
  if c = OK then
    assert pdu[f][p].key_good "PDU delivered with a key that was not valid at its lookup";
  endif;
  undefine pdu[f][p];
  if c = OK | c = CRC_ERROR then
    pdu[f][p].place := DELIVERED;
  else
    pdu[f][p].place := DROPPED;
  endif;
end;

procedure allocate(f: flow_t; p: pdu_t; size: size_t; valid: boolean);
begin
  desc[count].flow := f;
  desc[count].pdu := p;
  desc[count].size := size;
  desc[count].complete := false;
  desc[count].key_valid := valid;
  desc[count].aborted := false;
  desc[count].expired := false;
  desc[count].gone := false;
  desc[count].trailing := 0;
  context[f].desc := count;
  count := count + 1;
  slots_used := slots_used + size;
end;

procedure write_desc(f: flow_t; abort: boolean);
var
  d: desc_t;
begin
  d := context[f].desc;
  assert present(d) "descriptor write to a descriptor that has left";
  assert desc[d].flow = f & desc[d].pdu = context[f].current "descriptor write reached another PDU";
  assert !desc[d].complete "descriptor closed twice";
  desc[d].complete := true;
  if abort then
    desc[d].aborted := true;
  endif;
end;

procedure leave(d: desc_t; c: code_t);
var
  f: flow_t;
  p: pdu_t;
begin
  assert present(d) & desc[d].complete "an open descriptor left the quarantine";
  f := desc[d].flow;
  p := desc[d].pdu;
  release(f, p, c);
  for i: pdu_t do
    if 0 < i & i <= desc[d].trailing then
      release(f, p + i, OVERFLOW);
    endif;
  end;
  desc[d].gone := true;

  -- slots and descriptors are freed oldest first
  while count > 0 & desc[0].gone do
    slots_used := slots_used - desc[0].size;
    for e: desc_t do
      if e + 1 < count then
        desc[e] := desc[e + 1];
      endif;
    end;
    count := count - 1;
    undefine desc[count];
    for g: flow_t do
      if context[g].frame = QUARANTINED then
        context[g].desc := context[g].desc - 1;
      endif;
    end;
    if engine = TAKEN then
      engine_desc := engine_desc - 1;
    endif;
  end;
end;

procedure close_frame(f: flow_t);
begin
  context[f].frame := NO_FRAME;
  undefine context[f].current;
  undefine context[f].desc;
end;

procedure start(f: flow_t; cut: boolean; empty: boolean);
begin
  -- sequence gap closes the frame in progress
  if cut then
    gaps := gaps + 1;
    switch context[f].frame
    case LIVE:
      release(f, context[f].current, SEQUENCE_GAP);
    case QUARANTINED:
      write_desc(f, true);
    else
    endswitch;
    close_frame(f);
  endif;

  if empty then
    segment := NO_SEGMENT;
    undefine segment_flow;
  else
    segment := IN_SEGMENT;
    segment_flow := f;
  endif;
  undefine segment_cut;
  undefine segment_empty;
end;

procedure end_piece(last: boolean);
begin
  if last then
    segment := NO_SEGMENT;
    undefine segment_flow;
  endif;
end;

-- ingress stream

-- A segment cut by a gap may hold no header after its pointer (empty).
ruleset f: flow_t; cut: boolean; empty: boolean do
  rule "segment reaches the parser"
    segment = NO_SEGMENT
    & (context[f].next < PDUS | context[f].frame != NO_FRAME)
    & (!cut | (gaps < GAPS & context[f].frame != NO_FRAME))
    & (!empty | cut)
    & (empty | !cut | context[f].next < PDUS)
  ==>
  begin
    if hold(f) then
      segment := AT_HEAD;
      segment_flow := f;
      segment_cut := cut;
      segment_empty := empty;
    else
      start(f, cut, empty);
    endif;
  end;
end;

rule "held segment starts"
  segment = AT_HEAD & !hold(segment_flow)
==>
begin
  start(segment_flow, segment_cut, segment_empty);
end;

ruleset s: seq_t; size: size_t; last: boolean do
  rule "MAC header"
    segment = IN_SEGMENT & context[segment_flow].frame = NO_FRAME & context[segment_flow].next < PDUS
  ==>
  var
    f: flow_t;
    p: pdu_t;
    valid: boolean;
    d: desc_t;
  begin
    f := segment_flow;
    p := context[f].next;
    context[f].next := p + 1;
    context[f].current := p;
    pdu[f][p].place := IN_FLIGHT;
    valid := key_good_for(s);

    if valid & (BROKEN_LIVE | !flow_has_held(f)) then
      pdu[f][p].seq := s;
      pdu[f][p].key_good := true;
      context[f].frame := LIVE;

    elsif count < DESCS & slots_used + size <= SLOTS then
      allocate(f, p, size, valid);
      pdu[f][p].place := HELD;
      pdu[f][p].seq := s;
      context[f].frame := QUARANTINED;

    else
      assert count = DESCS | ring_slots() + size > SLOTS
        "OVERFLOW while a descriptor and its slots were free";
      context[f].frame := SKIPPED;
      if OVERFLOW_BEHIND_HELD & flow_has_held(f) then
        d := youngest_of_flow(f);
        assert p = desc[d].pdu + desc[d].trailing + 1 "overflow drop not next behind its descriptor";
        desc[d].trailing := desc[d].trailing + 1;
        pdu[f][p].place := HELD;
      else
        release(f, p, OVERFLOW);
      endif;
    endif;

    end_piece(last);
  end;
end;

ruleset last: boolean do
  rule "PDU ends"
    segment = IN_SEGMENT & context[segment_flow].frame != NO_FRAME
    & (last | context[segment_flow].next < PDUS)
  ==>
  var
    f: flow_t;
    p: pdu_t;
  begin
    f := segment_flow;
    p := context[f].current;
    switch context[f].frame
    case LIVE:
      if pdu[f][p].key_good then
        release(f, p, OK);
      else
        release(f, p, CRC_ERROR);
      endif;
    case QUARANTINED:
      write_desc(f, false);
    else
    endswitch;
    close_frame(f);
    end_piece(last);
  end;
end;

-- configuration packets between bursts

ruleset k: seq_t do
  rule "ACTKEY"
    segment = NO_SEGMENT & configs < CONFIGS
  ==>
  begin
    configs := configs + 1;
    key_valid[parity(k)] := true;
    key_seq[parity(k)] := k;
    for d: desc_t do
      if present(d) then
        if seq_of(d) = k then
          desc[d].key_valid := true;
        elsif ACTKEY_CLEARS_OTHER & parity(seq_of(d)) = parity(k) then
          desc[d].key_valid := false;
        endif;
      endif;
    end;
  end;
end;

ruleset q: parity_t do
  rule "LDKEY"
    segment = NO_SEGMENT & configs < CONFIGS
  ==>
  begin
    configs := configs + 1;
    key_valid[q] := false;
    undefine key_seq[q];

    -- an open frame of this parity fetches the new key at its next segment
    for f: flow_t do
      if context[f].frame = LIVE then
        if parity(pdu[f][context[f].current].seq) = q then
          pdu[f][context[f].current].key_good := false;
        endif;
      endif;
    end;

    for d: desc_t do
      if present(d) then
        if parity(seq_of(d)) = q then
          desc[d].key_valid := false;
        endif;
      endif;
    end;
  end;
end;

-- replay engine

rule "replay takes the oldest replayable descriptor"
  engine = IDLE & exists d: desc_t do replayable(d) end
==>
var
  found: boolean;
begin
  found := false;
  for d: desc_t do
    if !found & replayable(d) then
      engine_desc := d;
      found := true;
    endif;
  end;
  engine := TAKEN;
end;

rule "replay looks up the key and sends the PDU"
  engine = TAKEN
==>
var
  d: desc_t;
begin
  d := engine_desc;
  if desc[d].aborted then
    engine := IDLE;
    undefine engine_desc;
    leave(d, SEQUENCE_GAP);
  elsif key_good_for(seq_of(d)) then
    pdu[desc[d].flow][desc[d].pdu].key_good := true;
    engine := IDLE;
    undefine engine_desc;
    leave(d, OK);
  elsif REPLAY_RECHECKS_KEY then
    desc[d].key_valid := false;
    engine := IDLE;
    undefine engine_desc;
  else
    error "replay looked up a key that is not valid";
  endif;
end;

-- timeout, oldest descriptor first

ruleset d: desc_t do
  rule "timer expires"
    present(d) & !desc[d].expired
    & forall e: desc_t do !(e < d & present(e) & !desc[e].expired) end
  ==>
  begin
    desc[d].expired := true;
  end;

  rule "timeout drop"
    droppable(d) & !(engine = TAKEN & engine_desc = d)
  ==>
  begin
    assert !key_good_for(seq_of(d)) "TIMEOUT while the key is valid";
    leave(d, TIMEOUT);
  end;
end;

rule "everything has left"
  segment = NO_SEGMENT & forall f: flow_t do forall p: pdu_t do has_left(f, p) end end
==>
begin
end;

startstate
begin
  for f: flow_t do
    for p: pdu_t do
      undefine pdu[f][p];
      pdu[f][p].place := WAITING;
    end;
    undefine context[f];
    context[f].frame := NO_FRAME;
    context[f].next := 0;
  end;

  segment := NO_SEGMENT;
  undefine segment_flow;
  undefine segment_cut;
  undefine segment_empty;
  configs := 0;
  gaps := 0;

  -- after a core reset every key is invalid
  for q: parity_t do
    key_valid[q] := false;
    undefine key_seq[q];
  end;

  undefine desc;
  count := 0;
  slots_used := 0;
  engine := IDLE;
  undefine engine_desc;
end;

-- checks

invariant "every PDU is in exactly one place"
  forall f: flow_t do forall p: pdu_t do
    (pdu[f][p].place = WAITING) = (p >= context[f].next)
    & (pdu[f][p].place = IN_FLIGHT) = (context[f].frame = LIVE & context[f].current = p)
    & holders(f, p) <= 1
    & (pdu[f][p].place = HELD) = (holders(f, p) = 1)
  end end;

invariant "slot count matches the descriptors"
  slots_used = ring_slots();

liveness "a segment held at the parser starts"
  segment != AT_HEAD;

liveness "every PDU leaves through egress"
  forall f: flow_t do forall p: pdu_t do has_left(f, p) end end;
