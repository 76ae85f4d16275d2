-- SAILOR-BPI ordering rules at message level: segments, PDUs, keys and the quarantine

const
  FLOWS: 2;
  PDUS: 2;
  DESCS: 2;
  SLOTS: 3;
  SEQS: 3;
  CONFIGS: 3;
  GAPS: 1;
  QUEUE: 4;

  -- readings of the specification, see README.rst
  OVERFLOW_BEHIND_HELD: true;
  TIMEOUT_IN_FLOW_ORDER: true;
  ACTKEY_CLEARS_OTHER: true;
  REPLAY_RECHECKS_KEY: true;

  -- fault for make model-broken
  BROKEN_HOLD: false;

type
  flow_t: 0..FLOWS-1;
  pdu_t: 0..PDUS-1;
  pdu_n: 0..PDUS;
  desc_t: 0..DESCS-1;
  desc_n: 0..DESCS;
  slot_n: 0..SLOTS;
  size_t: 1..2;
  seq_t: 0..SEQS-1;
  parity_t: 0..1;
  material_t: 0..CONFIGS;
  queue_t: 0..QUEUE-1;
  queue_n: 0..QUEUE;

  place_t: enum { WAITING, PARSING, HELD, LANES, OUT };
  code_t: enum { OK, CRC_ERROR, SEQUENCE_GAP, TIMEOUT, OVERFLOW };
  frame_t: enum { NO_FRAME, LIVE, QUARANTINED, SKIPPED };
  segment_t: enum { NO_SEGMENT, AT_HEAD, IN_SEGMENT };
  engine_t: enum { IDLE, TAKEN, LOOKED_UP };

  pdu_r: record
    place: place_t;
    seq: seq_t;
    code: code_t;
    key_good: boolean;
  end;

  -- parser fields of a flow's context
  context_r: record
    frame: frame_t;
    next: pdu_n;
    current: pdu_t;
    material: material_t;
    desc: desc_t;
    generation: boolean;
  end;

  desc_r: record
    flow: flow_t;
    pdu: pdu_t;
    size: size_t;
    complete: boolean;
    key_valid: boolean;
    aborted: boolean;
    expired: boolean;
    gone: boolean;
    trailing: 0..PDUS-1;
    generation: boolean;
  end;

  entry_r: record
    flow: flow_t;
    pdu: pdu_t;
  end;

var
  pdu: array [flow_t] of array [pdu_t] of pdu_r;
  context: array [flow_t] of context_r;

  segment: segment_t;
  segment_flow: flow_t;
  segment_gap: boolean;
  segment_pieces: boolean;
  configs: 0..CONFIGS;
  gaps: 0..GAPS;

  key_valid: array [parity_t] of boolean;
  key_seq: array [parity_t] of seq_t;
  key_material: array [parity_t] of material_t;

  desc: array [desc_t] of desc_r;
  head: desc_t;
  count: desc_n;
  slots_used: slot_n;
  engine: engine_t;
  engine_desc: desc_t;

  queue: array [queue_t] of entry_r;
  queue_length: queue_n;
  egress_next: array [flow_t] of pdu_n;

-- key table

function parity(s: seq_t): parity_t;
begin
  return s % 2;
end;

function key_good_for(s: seq_t): boolean;
begin
  return key_valid[parity(s)] & key_seq[parity(s)] = s;
end;

-- descriptor ring

function position(d: desc_t): desc_t;
begin
  return (d + DESCS - head) % DESCS;
end;

function in_ring(d: desc_t): boolean;
begin
  return position(d) < count;
end;

function present(d: desc_t): boolean;
begin
  return in_ring(d) & !desc[d].gone;
end;

function older(a: desc_t; b: desc_t): boolean;
begin
  return position(a) < position(b);
end;

function seq_of(d: desc_t): seq_t;
begin
  return pdu[desc[d].flow][desc[d].pdu].seq;
end;

function oldest_of_flow(d: desc_t): boolean;
begin
  return forall e: desc_t do
    !(present(e) & older(e, d) & desc[e].flow = desc[d].flow)
  end;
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
  return exists d: desc_t do present(d) & desc[d].flow = f end;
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
  d: desc_t;
begin
  for i: desc_t do
    if i < count then
      d := (head + i) % DESCS;
      if !desc[d].gone & desc[d].flow = f then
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
    if in_ring(d) then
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

function queued(f: flow_t; p: pdu_t): queue_n;
var
  n: queue_n;
begin
  n := 0;
  for i: queue_t do
    if i < queue_length then
      if queue[i].flow = f & queue[i].pdu = p then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- order queue into egress

procedure push(f: flow_t; p: pdu_t; c: code_t);
begin
  assert queue_length < QUEUE "order queue overflow";
  pdu[f][p].code := c;
  pdu[f][p].place := LANES;
  queue[queue_length].flow := f;
  queue[queue_length].pdu := p;
  queue_length := queue_length + 1;
end;

-- quarantine bookkeeping

procedure wipe(d: desc_t);
var
  g: boolean;
begin
  g := desc[d].generation;
  undefine desc[d];
  desc[d].generation := g;
end;

procedure allocate(f: flow_t; p: pdu_t; size: size_t; valid: boolean);
var
  d: desc_t;
begin
  d := (head + count) % DESCS;
  desc[d].generation := !desc[d].generation;
  desc[d].flow := f;
  desc[d].pdu := p;
  desc[d].size := size;
  desc[d].complete := false;
  desc[d].key_valid := valid;
  desc[d].aborted := false;
  desc[d].expired := false;
  desc[d].gone := false;
  desc[d].trailing := 0;
  count := count + 1;
  slots_used := slots_used + size;
  context[f].desc := d;
  context[f].generation := desc[d].generation;
end;

procedure write_desc(f: flow_t; abort: boolean);
var
  d: desc_t;
begin
  d := context[f].desc;
  if in_ring(d) & desc[d].generation = context[f].generation then
    assert !desc[d].gone & desc[d].flow = f & desc[d].pdu = context[f].current
      "descriptor write reached another PDU";
    desc[d].complete := true;
    if abort then
      desc[d].aborted := true;
    endif;
  else
    error "descriptor write discarded, PDU lost";
  endif;
end;

procedure leave(d: desc_t; c: code_t);
var
  f: flow_t;
  p: pdu_t;
begin
  f := desc[d].flow;
  p := desc[d].pdu;
  push(f, p, c);
  for i: pdu_t do
    if 0 < i & i <= desc[d].trailing then
      push(f, p + i, OVERFLOW);
    endif;
  end;
  desc[d].gone := true;

  -- slots and descriptors are freed in ring order only
  while count > 0 & desc[head].gone do
    slots_used := slots_used - desc[head].size;
    wipe(head);
    head := (head + 1) % DESCS;
    count := count - 1;
  end;
end;

procedure close_frame(f: flow_t);
begin
  context[f].frame := NO_FRAME;
  undefine context[f].current;
  undefine context[f].material;
  undefine context[f].desc;
  undefine context[f].generation;
end;

-- ingress stream

ruleset f: flow_t; cut: boolean do
  rule "segment reaches the FIFO head"
    segment = NO_SEGMENT
    & (context[f].next < PDUS | context[f].frame != NO_FRAME)
    & (!cut | (gaps < GAPS & context[f].frame != NO_FRAME))
  ==>
  begin
    segment := AT_HEAD;
    segment_flow := f;
    segment_gap := cut;
  end;
end;

rule "segment starts"
  segment = AT_HEAD & !hold(segment_flow)
==>
var
  f: flow_t;
  p: pdu_t;
begin
  f := segment_flow;
  if context[f].frame != NO_FRAME then
    p := context[f].current;
  endif;

  -- sequence gap closes the frame in progress
  if segment_gap then
    gaps := gaps + 1;
    switch context[f].frame
    case LIVE:
      push(f, p, SEQUENCE_GAP);
    case QUARANTINED:
      write_desc(f, true);
    else
    endswitch;
    close_frame(f);

  -- open frame fetches its key again
  elsif context[f].frame = LIVE then
    if key_material[parity(pdu[f][p].seq)] != context[f].material then
      pdu[f][p].key_good := false;
    endif;
  endif;

  segment := IN_SEGMENT;
  segment_pieces := segment_gap;
  undefine segment_gap;
end;

ruleset s: seq_t; size: size_t do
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
    pdu[f][p].seq := s;
    segment_pieces := true;
    valid := key_good_for(s);

    if valid & !flow_has_held(f) then
      pdu[f][p].place := PARSING;
      pdu[f][p].key_good := true;
      context[f].frame := LIVE;
      context[f].material := key_material[parity(s)];

    elsif count < DESCS & slots_used + size <= SLOTS then
      allocate(f, p, size, valid);
      pdu[f][p].place := HELD;
      context[f].frame := QUARANTINED;

    else
      assert count = DESCS | ring_slots() + size > SLOTS "OVERFLOW while a descriptor and its slots were free";
      context[f].frame := SKIPPED;
      if OVERFLOW_BEHIND_HELD & flow_has_held(f) then
        d := youngest_of_flow(f);
        assert p = desc[d].pdu + desc[d].trailing + 1 "overflow drop not next behind its descriptor";
        desc[d].trailing := desc[d].trailing + 1;
        pdu[f][p].place := HELD;
        pdu[f][p].code := OVERFLOW;
      else
        push(f, p, OVERFLOW);
      endif;
    endif;
  end;
end;

rule "PDU ends"
  segment = IN_SEGMENT & context[segment_flow].frame != NO_FRAME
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
      push(f, p, OK);
    else
      push(f, p, CRC_ERROR);
    endif;
  case QUARANTINED:
    write_desc(f, false);
  else
  endswitch;
  close_frame(f);
  segment_pieces := true;
end;

rule "segment ends"
  segment = IN_SEGMENT & segment_pieces
==>
begin
  segment := NO_SEGMENT;
  undefine segment_flow;
  undefine segment_pieces;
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
    key_material[q] := key_material[q] + 1;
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
  d: desc_t;
  found: boolean;
begin
  found := false;
  for i: desc_t do
    d := (head + i) % DESCS;
    if !found & replayable(d) then
      engine_desc := d;
      found := true;
    endif;
  end;
  engine := TAKEN;
end;

rule "replay looks up the key"
  engine = TAKEN
==>
var
  d: desc_t;
begin
  d := engine_desc;
  if desc[d].aborted then
    engine := LOOKED_UP;
  elsif key_good_for(seq_of(d)) then
    pdu[desc[d].flow][desc[d].pdu].key_good := true;
    engine := LOOKED_UP;
  elsif REPLAY_RECHECKS_KEY then
    desc[d].key_valid := false;
    engine := IDLE;
    undefine engine_desc;
  else
    error "replay looked up a key that is not valid";
  endif;
end;

rule "replay sends the PDU"
  engine = LOOKED_UP
==>
begin
  if desc[engine_desc].aborted then
    leave(engine_desc, SEQUENCE_GAP);
  else
    leave(engine_desc, OK);
  endif;
  engine := IDLE;
  undefine engine_desc;
end;

-- timeout

ruleset d: desc_t do
  rule "timer expires"
    present(d) & !desc[d].expired
    & forall e: desc_t do !(present(e) & older(e, d) & !desc[e].expired) end
  ==>
  begin
    desc[d].expired := true;
  end;

  rule "timeout drop"
    droppable(d) & !(engine != IDLE & engine_desc = d)
  ==>
  begin
    assert !key_good_for(seq_of(d)) "TIMEOUT while the key is valid";
    leave(d, TIMEOUT);
  end;
end;

-- egress

rule "egress sends a status word"
  queue_length > 0
==>
var
  f: flow_t;
  p: pdu_t;
begin
  f := queue[0].flow;
  p := queue[0].pdu;
  assert p = egress_next[f] "status words of a flow out of arrival order";
  if pdu[f][p].code = OK then
    assert pdu[f][p].key_good "PDU delivered with a key that was not valid at its lookup";
  endif;
  pdu[f][p].place := OUT;
  egress_next[f] := p + 1;

  for i: queue_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

rule "everything has left"
  segment = NO_SEGMENT & forall f: flow_t do egress_next[f] = PDUS end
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
    egress_next[f] := 0;
  end;

  segment := NO_SEGMENT;
  undefine segment_flow;
  undefine segment_gap;
  undefine segment_pieces;
  configs := 0;
  gaps := 0;

  -- after a core reset every key is invalid
  for q: parity_t do
    key_valid[q] := false;
    undefine key_seq[q];
    key_material[q] := 0;
  end;

  for d: desc_t do
    undefine desc[d];
    desc[d].generation := false;
  end;
  head := 0;
  count := 0;
  slots_used := 0;
  engine := IDLE;
  undefine engine_desc;

  undefine queue;
  queue_length := 0;
end;

-- checks

invariant "every PDU is in exactly one place"
  forall f: flow_t do forall p: pdu_t do
    (pdu[f][p].place = WAITING) = (p >= context[f].next)
    & (pdu[f][p].place = PARSING) = (context[f].frame = LIVE & context[f].current = p)
    & holders(f, p) <= 1
    & (pdu[f][p].place = HELD) = (holders(f, p) = 1)
    & queued(f, p) <= 1
    & (pdu[f][p].place = LANES) = (queued(f, p) = 1)
    & (pdu[f][p].place = OUT) = (p < egress_next[f])
  end end;

invariant "slot count matches the ring"
  slots_used = ring_slots();

liveness "a segment held at the parser starts"
  segment != AT_HEAD;

liveness "every PDU leaves egress"
  forall f: flow_t do egress_next[f] = PDUS end;
