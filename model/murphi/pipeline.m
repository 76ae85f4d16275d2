-- SAILOR-BPI context loop, one rule firing per core clock cycle

const
  FLOWS: 3;
  WINDOW: 8;
  LIMIT: WINDOW - 1;
  COUNT: 2 * WINDOW;
  TAIL: 2;
  QUEUE: 2 * LIMIT + 4;

  -- readings of the specification, see README.rst
  PARSER_WRITE_FIRST: true;
  HOLD_AT_READ: true;
  OUTSTANDING_BOUND: LIMIT + 1;

  -- fault for make model-broken
  BROKEN_FORWARD: false;

type
  flow_t: 0..FLOWS-1;
  flow_or_none: 0..FLOWS;
  bank_t: 0..1;
  count_t: 0..COUNT-1;
  window_t: 0..WINDOW-1;
  window_n: 0..WINDOW;
  queue_t: 0..QUEUE-1;
  queue_n: 0..QUEUE;
  tail_t: 1..TAIL;

  front_t: enum { NO_HEADER, READING, READ_DONE };
  back_t: enum { IDLE, BODY, FINISHING };
  beat_t: enum { NO_BEAT, BEAT, LAST_BEAT };
  kind_t: enum { SEGMENT_START, SEGMENT_END };

  -- Every value below is kept only as "fresh": equal to the last one produced for its flow
  -- (by the parser at a segment end, by egress at a write-back).
  job_r: record
    kind: kind_t;
    flow: flow_t;
    crc_fresh: boolean;
    tag: count_t;
  end;

  entry_r: record
    flow: flow_t;
    crc_fresh: boolean;
    count: count_t;
  end;

var
  -- context store
  store_parser: array [flow_t] of boolean;
  store_crc: array [flow_t] of boolean;

  -- parser: the segment whose header is at the FIFO head
  front: front_t;
  front_flow: flow_t;
  read_parser: boolean;
  read_crc: boolean;
  read_tag: count_t;

  -- parser: the segment being parsed
  back: back_t;
  back_flow: flow_t;
  back_tail: tail_t;

  -- parser: own final state of the previous segment, and its write-back register
  last_flow: flow_t;
  last_fresh: boolean;
  write_pending: boolean;
  write_flow: flow_t;
  write_fresh: boolean;
  outstanding: 0..LIMIT+3;

  -- order queue
  queue: array [queue_t] of job_r;
  queue_length: queue_n;

  -- egress
  egress_open: boolean;
  egress_flow: flow_t;
  egress_fresh: boolean;
  wb_count: count_t;
  window: array [window_t] of entry_r;
  window_fill: window_n;

function bank(f: flow_t): bank_t;
begin
  return f % 2;
end;

-- choices of the environment that make sense in this state
function allowed(go: boolean; arrive: flow_or_none; beat: beat_t; slow: boolean): boolean;
var
  starting: boolean;
begin
  starting := back = IDLE & front = READ_DONE & (outstanding < LIMIT | HOLD_AT_READ);
  if go & queue_length = 0 then
    return false;
  endif;
  if slow & back != FINISHING then
    return false;
  endif;

  -- a segment starts when its header is popped, and a burst of its header alone ends there too
  if beat != NO_BEAT & back != BODY & !starting then
    return false;
  endif;

  if arrive != FLOWS then
    return (front = NO_HEADER & (back != BODY | beat = LAST_BEAT)) | (starting & beat = LAST_BEAT);
  endif;
  return true;
end;

function at_or_after(c: count_t; t: count_t): boolean;
begin
  return (c + COUNT - t) % COUNT < COUNT / 2;
end;

function ends_queued(): queue_n;
var
  n: queue_n;
begin
  n := 0;
  for i: queue_t do
    if i < queue_length then
      if queue[i].kind = SEGMENT_END then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure push(kind: kind_t; f: flow_t; crc_fresh: boolean; tag: count_t);
begin
  assert queue_length < QUEUE "order queue overflow";
  queue[queue_length].kind := kind;
  queue[queue_length].flow := f;
  if kind = SEGMENT_START then
    queue[queue_length].crc_fresh := crc_fresh;
    queue[queue_length].tag := tag;
  endif;
  queue_length := queue_length + 1;
end;

procedure pop();
begin
  for i: queue_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

-- egress takes one job a cycle

procedure egress_segment_start(f: flow_t; job_fresh: boolean; tag: count_t);
var
  chosen: boolean;
  found: boolean;
begin
  assert !egress_open "segment start before the previous segment end";
  chosen := job_fresh;
  found := false;
  for i: window_t do
    if i < window_fill & !found then
      if window[i].flow = f & at_or_after(window[i].count, tag) then
        chosen := window[i].crc_fresh;
        found := true;
      endif;
    endif;
  end;
  assert chosen "egress started a segment from a CRC that is not its last for the flow";
  egress_open := true;
  egress_flow := f;
  egress_fresh := chosen;
end;

procedure egress_segment_end(f: flow_t);
begin
  assert egress_open & egress_flow = f "segment end without its segment start";

  -- every older copy of this flow's CRC is now stale
  for i: window_t do
    if i < window_fill then
      if window[i].flow = f then
        window[i].crc_fresh := false;
      endif;
    endif;
  end;
  for i: queue_t do
    if i < queue_length then
      if queue[i].kind = SEGMENT_START & queue[i].flow = f then
        queue[i].crc_fresh := false;
      endif;
    endif;
  end;
  if front = READ_DONE & front_flow = f then
    read_crc := false;
  endif;

  -- write-back through the bit mask and into the window
  store_crc[f] := egress_fresh;
  for i := WINDOW - 1 to 1 by -1 do
    if i - 1 < window_fill then
      window[i] := window[i - 1];
    endif;
  end;
  window[0].flow := f;
  window[0].crc_fresh := egress_fresh;
  window[0].count := wb_count;
  if window_fill < WINDOW then
    window_fill := window_fill + 1;
  endif;
  wb_count := (wb_count + 1) % COUNT;
  outstanding := outstanding - 1;

  egress_open := false;
  undefine egress_flow;
  undefine egress_fresh;
end;

-- one clock cycle

ruleset go: boolean; arrive: flow_or_none; beat: beat_t; slow: boolean do
  rule "clock"
    allowed(go, arrive, beat, slow)
  ==>
  var
    busy: array [bank_t] of boolean;
    old_front: front_t;
    old_back: back_t;
    old_outstanding: 0..LIMIT+3;
    old_wb_count: count_t;
    read_wants: boolean;
    f: flow_t;
    fresh: boolean;
  begin
    old_front := front;
    old_back := back;
    old_outstanding := outstanding;
    old_wb_count := wb_count;
    busy[0] := false;
    busy[1] := false;

    -- egress write-back wins its bank
    if go then
      f := queue[0].flow;
      if queue[0].kind = SEGMENT_START then
        egress_segment_start(f, queue[0].crc_fresh, queue[0].tag);
      else
        egress_segment_end(f);
        busy[bank(f)] := true;
      endif;
      pop();
    endif;

    -- parser write-back, ahead of the parser read on the same bank
    read_wants := old_front = READING & (old_outstanding < LIMIT | !HOLD_AT_READ);
    if write_pending then
      if !busy[bank(write_flow)]
         & (PARSER_WRITE_FIRST | !read_wants | bank(front_flow) != bank(write_flow)) then
        store_parser[write_flow] := write_fresh;
        busy[bank(write_flow)] := true;
        write_pending := false;
        undefine write_flow;
        undefine write_fresh;
      endif;
    endif;

    -- parser context read; the tag is the count before this cycle's write-back
    if read_wants then
      if !busy[bank(front_flow)] then
        read_parser := store_parser[front_flow];
        read_crc := store_crc[front_flow];
        read_tag := old_wb_count;
        busy[bank(front_flow)] := true;
        front := READ_DONE;
      endif;
    endif;

    switch old_back
    case FINISHING:
      if slow & back_tail < TAIL then
        back_tail := back_tail + 1;
      elsif !write_pending then
        -- segment end: job, write-back register and own final state
        f := back_flow;
        push(SEGMENT_END, f, false, 0);
        outstanding := outstanding + 1;
        store_parser[f] := false;
        if front = READ_DONE & front_flow = f then
          read_parser := false;
        endif;
        last_flow := f;
        last_fresh := true;
        write_pending := true;
        write_flow := f;
        write_fresh := true;
        back := IDLE;
        undefine back_flow;
        undefine back_tail;
      endif;

    case BODY:
      if beat = LAST_BEAT then
        back := FINISHING;
        back_tail := 1;
      endif;

    case IDLE:
      -- segment start from the read of an earlier cycle
      if old_front = READ_DONE & (old_outstanding < LIMIT | HOLD_AT_READ) & beat != NO_BEAT then
        f := front_flow;
        if !isundefined(last_flow) & last_flow = f & !BROKEN_FORWARD then
          fresh := last_fresh;
        else
          fresh := read_parser;
        endif;
        assert fresh "segment started from parser fields other than its previous segment's final state";
        push(SEGMENT_START, f, read_crc, read_tag);
        back_flow := f;
        if beat = LAST_BEAT then
          back := FINISHING;
          back_tail := 1;
        else
          back := BODY;
        endif;
        front := NO_HEADER;
        undefine front_flow;
        undefine read_parser;
        undefine read_crc;
        undefine read_tag;
      endif;
    endswitch;

    -- next header reaches the FIFO head
    if arrive != FLOWS then
      front := READING;
      front_flow := arrive;
    endif;
  end;
end;

startstate
begin
  for f: flow_t do
    store_parser[f] := true;
    store_crc[f] := true;
  end;

  front := NO_HEADER;
  undefine front_flow;
  undefine read_parser;
  undefine read_crc;
  undefine read_tag;
  back := IDLE;
  undefine back_flow;
  undefine back_tail;
  undefine last_flow;
  undefine last_fresh;
  write_pending := false;
  undefine write_flow;
  undefine write_fresh;
  outstanding := 0;

  undefine queue;
  queue_length := 0;

  egress_open := false;
  undefine egress_flow;
  undefine egress_fresh;
  wb_count := 0;
  undefine window;
  window_fill := 0;
end;

invariant "segment-end jobs outstanding within the bound"
  outstanding <= OUTSTANDING_BOUND;

invariant "every outstanding segment end is in the order queue"
  outstanding = ends_queued();

liveness "the pipeline drains"
  queue_length = 0 & back = IDLE & front = NO_HEADER & !write_pending;

liveness "a new segment starts"
  back = BODY;
