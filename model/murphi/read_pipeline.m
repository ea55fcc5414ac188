-- Slice read pipeline, cycle by cycle

const
  BLOCK: 4;             -- samples per block position (8 in the design)
  POSITIONS: 6;         -- block positions 0..5 (64 in the design)
  SPAN: 4;              -- positions per start group (32 samples in the design)
  STARTS: 2;            -- start groups
  CHANNELS: 2;          -- channels of the one group
  STEPCODES: 16;        -- 4 ^ CHANNELS
  SPREAD: 2 * BLOCK;    -- 16 in the design
  ENDIDX: POSITIONS * BLOCK;   -- 512 in the design
  SLOTS: 3;
  QUEUE: 3;             -- request queue entries (8 in the design)
  OUTQ: 2;              -- output queue points (8 in the design)
  CREDITS: 3;           -- consumer buffer entries, more than OUTQ so that the output queue fills
  SEQ: 4;               -- order tags, modulo

  -- Wrong variant, false for the design: free_position follows the last
  -- copied point instead of the head point
  FREE_FROM_LAST_COPIED: false;

type
  index: 0..ENDIDX;
  position: 0..POSITIONS;
  startgroup: 0..STARTS-1;
  channel: 0..CHANNELS-1;
  seqtag: 0..SEQ-1;

  entrykind: enum { SETUP, START, POINT };
  entry: record
    kind: entrykind;
    group: startgroup;
    seq: seqtag;
  end;

  linephase: enum { BETWEEN, SETUP_WAIT, IN_LINE };

var
  -- top
  phase: linephase;
  line_first: boolean;         -- the waiting request is the line's first point
  line_group: startgroup;
  req_ready: boolean;
  credits: 0..CREDITS;
  room: 0..QUEUE;
  ready_count: 0..OUTQ;
  accept_seq: seqtag;
  out_seq: seqtag;

  -- consumer
  cons_used: 0..CREDITS;
  cons_owed: 0..CREDITS;       -- free entries whose credit is not yet sent
  credit_pin: boolean;

  -- pin registers between the top and the slice
  rq_pin: entry;
  rq_pin_valid: boolean;
  rq_free_pin: boolean;
  rd_ready_pin: boolean;
  setup_done_pin: boolean;
  pop_pin: boolean;
  ga_valid: boolean;
  ga_seq: seqtag;

  -- slice read side
  rq: array [0..QUEUE-1] of entry;
  rq_count: 0..QUEUE;
  waiting_setup: boolean;      -- setup_valid sent, setup_done not yet seen
  head_indexed: boolean;       -- idx holds the head point
  head_fresh: boolean;         -- the head was indexed for the coming cycle
  idx: array [channel] of index;
  free_position: position;
  oq: array [0..OUTQ-1] of seqtag;
  oq_count: 0..OUTQ;

  -- slice fill side
  active: boolean;
  setup_group: startgroup;
  line_dropped: boolean;
  decoded_position: position;
  slot: array [0..SLOTS-1] of position;   -- position held, POSITIONS when empty

function ended(i: index): boolean;
begin
  return i = ENDIDX;
end;

function lowest(var v: array [channel] of index): index;
var low: index;
begin
  low := ENDIDX;
  for c: channel do
    if v[c] < low then
      low := v[c];
    endif;
  end;
  return low;
end;

function highest_live(var v: array [channel] of index): index;
var high: index;
begin
  high := 0;
  for c: channel do
    if !ended(v[c]) & v[c] > high then
      high := v[c];
    endif;
  end;
  return high;
end;

-- Live channel inside the group's window
function needed(var v: array [channel] of index; c: channel): boolean;
begin
  return !ended(v[c]) & v[c] <= lowest(v) + SPREAD;
end;

function position_of(low: index): position;
begin
  if low = ENDIDX then
    return POSITIONS;
  endif;
  return low / BLOCK;
end;

function step_of(code: 0..STEPCODES-1; c: channel): 0..3;
var rest: 0..STEPCODES-1;
begin
  rest := code;
  for i: channel do
    if i < c then
      rest := rest / 4;
    endif;
  end;
  return rest % 4;
end;

function head_is_point(): boolean;
begin
  return rq_count > 0 & rq[0].kind != SETUP & !waiting_setup;
end;

function indexing_now(): boolean;
begin
  return head_is_point() & !head_indexed;
end;

function setup_target(): position;
begin
  if SPAN * setup_group + 3 < POSITIONS then
    return SPAN * setup_group + 3;
  endif;
  return POSITIONS;
end;

function setup_at_head(): boolean;
begin
  return !waiting_setup & rq_count > 0 & rq[0].kind = SETUP;
end;

function points_queued(): 0..QUEUE+1;
var n: 0..QUEUE+1;
begin
  n := 0;
  for i: 0..QUEUE-1 do
    if i < rq_count then
      if rq[i].kind != SETUP then
        n := n + 1;
      endif;
    endif;
  end;
  if rq_pin_valid then
    if rq_pin.kind != SETUP then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function decode_allowed(): boolean;
begin
  return active & decoded_position < POSITIONS & decoded_position < free_position + SLOTS;
end;

startstate "reset"
begin
  phase := BETWEEN;
  line_first := false;
  undefine line_group;
  req_ready := false;
  credits := 0;
  room := QUEUE;
  ready_count := 0;
  accept_seq := 0;
  out_seq := 0;
  cons_used := 0;
  cons_owed := CREDITS;
  credit_pin := false;
  undefine rq_pin;
  rq_pin_valid := false;
  rq_free_pin := false;
  rd_ready_pin := false;
  setup_done_pin := false;
  pop_pin := false;
  ga_valid := false;
  undefine ga_seq;
  undefine rq;
  rq_count := 0;
  waiting_setup := false;
  head_indexed := false;
  head_fresh := false;
  undefine idx;
  free_position := 0;
  undefine oq;
  oq_count := 0;
  active := false;
  undefine setup_group;
  line_dropped := false;
  decoded_position := 0;
  for s: 0..SLOTS-1 do
    slot[s] := POSITIONS;
  end;
end;

-- Take the steps of a point as it reaches the head. The cycle that follows
-- updates its indices, so this rule only picks the input data of that cycle.
ruleset stepcode: 0..STEPCODES-1 do
rule "steps of the head point"
  indexing_now()
==>
var sum: 0..ENDIDX+3;
begin
  for c: channel do
    if rq[0].kind = START then
      sum := SPAN * BLOCK * rq[0].group + step_of(stepcode, c);
    else
      sum := idx[c] + step_of(stepcode, c);
    endif;
    if sum >= ENDIDX then
      idx[c] := ENDIDX;
    else
      idx[c] := sum;
    endif;
  end;
  head_indexed := true;
  head_fresh := true;
end;
end;

-- One clock cycle. The ruleset picks the inputs of the cycle: the request
-- at the port (offer 0 none, 1 a point, 2 a point with line_end), its start
-- group, whether the decoder finishes a position, whether the line's buffer
-- is dropped, and whether the consumer returns a credit. An input that the
-- cycle does not use is held at 0 to avoid duplicate successors.
ruleset offer: 0..2; group: startgroup; decode: 0..1; drop: 0..1; give: 0..1 do
rule "cycle"
  !indexing_now()
  & (offer = 0 | (phase = BETWEEN & room > 0) | (phase = IN_LINE & req_ready))
  & (phase = IN_LINE & req_ready & line_first -> offer > 0)
  & (group = 0 | (phase = BETWEEN & room > 0 & offer > 0))
  & (decode = 0 | (decode_allowed() & !setup_at_head()))
  & (drop = 0 | setup_at_head())
  & (give = 0 | cons_owed > 0 | cons_used > 0)
==>
var
  accept: boolean;
  send_setup: boolean;
  line_end: boolean;
  issue: boolean;
  new_idx: array [channel] of index;
  data_ready: boolean;
  copy: boolean;
  leave: boolean;
  start_setup: boolean;
  fill_done: boolean;
  next_free: position;
  write_position: position;
  head_seq: seqtag;
  incoming: entry;
  incoming_valid: boolean;
begin
  ---------------------------------------------------------------- top

  -- accept a point or send a line setup
  accept := phase = IN_LINE & req_ready & offer > 0;
  send_setup := phase = BETWEEN & room > 0 & offer > 0;
  line_end := accept & offer = 2;
  issue := ready_count > 0;

  incoming_valid := accept | send_setup;
  undefine incoming;
  if send_setup then
    incoming.kind := SETUP;
    incoming.group := group;
    incoming.seq := 0;
  elsif accept then
    if line_first then
      incoming.kind := START;
      incoming.group := line_group;
    else
      incoming.kind := POINT;
      incoming.group := 0;
    endif;
    incoming.seq := accept_seq;
  endif;

  ---------------------------------------------------------------- slice

  -- take the output of the cycle before
  if ga_valid then
    assert ga_seq = out_seq "points leave out of order";
    assert cons_used + cons_owed < CREDITS "output without a credit";
    cons_used := cons_used + 1;
    out_seq := (out_seq + 1) % SEQ;
  endif;

  -- pop the output queue
  ga_valid := pop_pin;
  undefine ga_seq;
  if pop_pin then
    assert oq_count > 0 "iss_pop with an empty output queue";
    ga_seq := oq[0];
  endif;

  -- head of the request queue
  copy := false;
  leave := false;
  start_setup := false;
  fill_done := false;
  next_free := free_position;
  undefine new_idx;
  if waiting_setup then
    fill_done := line_dropped | decoded_position >= setup_target();
    leave := fill_done;
  elsif rq_count > 0 & rq[0].kind = SETUP then
    start_setup := true;
  elsif rq_count > 0 then
    new_idx := idx;

    -- ready check on the decode state of this cycle
    data_ready := true;
    for c: channel do
      if needed(new_idx, c) & new_idx[c] / BLOCK >= decoded_position then
        data_ready := false;
      endif;
    end;
    copy := data_ready & oq_count < OUTQ;

    if copy then
      -- copy the samples from their slots
      if !line_dropped then
        for c: channel do
          if needed(new_idx, c) then
            assert slot[(new_idx[c] / BLOCK) % SLOTS] = new_idx[c] / BLOCK "sample copied from a slot that holds another position";
          endif;
        end;
      endif;
      head_seq := rq[0].seq;
      leave := true;
    endif;

    next_free := position_of(lowest(new_idx));
    if FREE_FROM_LAST_COPIED & !copy then
      next_free := free_position;
    endif;
    assert next_free >= free_position "free_position falls inside a line";
  endif;

  -- decoder writes one position into its slot
  write_position := decoded_position;
  if decode = 1 & !start_setup then
    assert write_position < free_position + SLOTS "decode past the window";
    if slot[write_position % SLOTS] < POSITIONS & !copy & head_is_point() then
      for c: channel do
        if needed(new_idx, c) then
          assert new_idx[c] / BLOCK != slot[write_position % SLOTS] "slot overwritten while the head point needs it";
        endif;
      end;
    endif;
    slot[write_position % SLOTS] := write_position;
    decoded_position := decoded_position + 1;
  endif;

  -- start a line setup once every earlier point is copied
  if start_setup then
    setup_group := rq[0].group;
    line_dropped := (drop = 1);
    active := true;
    for s: 0..SLOTS-1 do
      slot[s] := POSITIONS;
    end;
    if drop = 1 then
      decoded_position := POSITIONS;
    else
      decoded_position := SPAN * rq[0].group;
    endif;
    next_free := SPAN * rq[0].group;
    waiting_setup := true;
    undefine idx;
  endif;

  -- commit the head
  if copy then
    oq[oq_count] := head_seq;
    oq_count := oq_count + 1;
    head_indexed := false;
  endif;
  head_fresh := false;
  free_position := next_free;
  if fill_done then
    waiting_setup := false;
  endif;

  if pop_pin then
    for i: 0..OUTQ-1 do
      if i + 1 < oq_count then
        oq[i] := oq[i+1];
      else
        undefine oq[i];
      endif;
    end;
    oq_count := oq_count - 1;
  endif;

  if leave then
    for i: 0..QUEUE-1 do
      if i + 1 < rq_count then
        rq[i] := rq[i+1];
      else
        undefine rq[i];
      endif;
    end;
    rq_count := rq_count - 1;
  endif;

  -- enqueue the entry from the pin register
  if rq_pin_valid then
    assert rq_count < QUEUE "request queue overflow";
    rq[rq_count] := rq_pin;
    rq_count := rq_count + 1;
  endif;

  ---------------------------------------------------------------- pins

  -- counts in the top take the pulses of the cycle before
  if accept then
    credits := credits - 1;
    accept_seq := (accept_seq + 1) % SEQ;
  endif;
  if incoming_valid then
    room := room - 1;
  endif;
  if issue then
    ready_count := ready_count - 1;
  endif;

  -- req_ready from the counts after this cycle, without the pulses now arriving
  if send_setup then
    phase := SETUP_WAIT;
    line_group := group;
  endif;
  if setup_done_pin then
    assert phase = SETUP_WAIT "setup_done outside a setup";
    phase := IN_LINE;
    line_first := true;
  endif;
  if accept then
    line_first := false;
    if line_end then
      phase := BETWEEN;
      undefine line_group;
    endif;
  endif;
  req_ready := phase = IN_LINE & credits > 0 & room > 0;

  if credit_pin then
    assert credits < CREDITS "credit count overflow";
    credits := credits + 1;
  endif;
  if rq_free_pin then
    room := room + 1;
  endif;
  if rd_ready_pin then
    ready_count := ready_count + 1;
  endif;

  -- consumer frees an entry and returns its credit
  credit_pin := (give = 1);
  if give = 1 then
    if cons_owed > 0 then
      cons_owed := cons_owed - 1;
    else
      cons_used := cons_used - 1;
    endif;
  endif;

  rq_pin_valid := incoming_valid;
  if incoming_valid then
    rq_pin := incoming;
  else
    undefine rq_pin;
  endif;
  rq_free_pin := leave;
  rd_ready_pin := copy;
  setup_done_pin := fill_done;
  pop_pin := issue;
end;
end;

---------------------------------------------------------------- checks

invariant "credits are conserved"
  credits + (credit_pin ? 1 : 0) + cons_owed
  + points_queued() + oq_count + (ga_valid ? 1 : 0) + cons_used
  = CREDITS;

invariant "request queue room is exact"
  room + rq_count + (rq_pin_valid ? 1 : 0) + (rq_free_pin ? 1 : 0) = QUEUE;

-- A waiting head must be able to finish with the decoder alone
invariant "waiting head is inside the decode window"
  (head_indexed & !head_fresh & !line_dropped) ->
    forall c: channel do
      needed(idx, c) -> idx[c] / BLOCK < free_position + SLOTS
    endforall;

invariant "setup target is inside the decode window"
  (waiting_setup & !line_dropped) -> setup_target() <= free_position + SLOTS;

invariant "decoded positions stay in the window"
  (active & !line_dropped) -> decoded_position <= free_position + SLOTS;

-- From every state the head point can be copied, given that the decoder and
-- the consumer go on working
liveness "the head point is copied"
  !head_indexed;

-- Reach the cases that the checks are about
cover "head needs free_position + 2"
  head_indexed & !head_fresh & !line_dropped
  & exists c: channel do needed(idx, c) & idx[c] / BLOCK = free_position + 2 endexists;

cover "spread above the limit"
  head_indexed & !head_fresh & !line_dropped
  & lowest(idx) < ENDIDX & highest_live(idx) > lowest(idx) + SPREAD;

cover "spread of exactly the limit"
  head_indexed & !head_fresh & !line_dropped
  & lowest(idx) < ENDIDX & highest_live(idx) = lowest(idx) + SPREAD;

cover "one channel ended, the other live"
  head_indexed & lowest(idx) < ENDIDX & exists c: channel do ended(idx[c]) endexists;

cover "head waits for output queue room"
  head_indexed & !head_fresh & oq_count = OUTQ;
