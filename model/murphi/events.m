-- Event buffers, write links and line reads

const
  SLICES: 2;
  WORDS: 2;             -- stream words per lane per event, at most
  QUEUE: 2;             -- request queue entries per slice
  OUTQ: 1;              -- output queue points per slice
  LINEPOINTS: 2;        -- points per line, at most
  EVENTLINES: 2;        -- lines per read pass, at most
  INFLIGHT: 2;          -- points accepted and not yet issued, at most
  LANEFIFO: 3;          -- lane words on their way to a slice
  EVFIFO: 2;            -- ev_start and ev_done on their way to the top

  -- Wrong variants, all false for the design
  RELEASE_AT_ACCEPT: false;   -- free the buffer when the release point is accepted
  EARLY_SETUP: false;         -- set up the next line before the release point is issued

type
  buffer: 0..1;
  slice: scalarset(SLICES);
  bufstate: enum { FREE, FILLING, FULL, READABLE };

  lanekind: enum { WORD, EOE };
  laneword: record
    kind: lanekind;
    buf: buffer;
    gen: boolean;       -- fill count of the buffer, modulo 2
    dropped: boolean;
  end;

  evkind: enum { EV_START, EV_DONE };
  evmessage: record
    kind: evkind;
    buf: buffer;
  end;

  rqkind: enum { SETUP, POINT };
  rqentry: record
    kind: rqkind;
    buf: buffer;
    release: boolean;
  end;

  outentry: record
    buf: buffer;
    release: boolean;
  end;

  linephase: enum { BETWEEN, SETUP_WAIT, IN_LINE };

var
  -- encoder
  enc_filling: boolean;
  enc_buf: buffer;                       -- buffer being filled, or the next one
  enc_done: array [buffer] of boolean;   -- ev_done sent for this fill
  enc_drop: array [buffer] of boolean;   -- this fill overflowed
  enc_seen_free: array [buffer] of boolean;
  gen: array [buffer] of boolean;

  lane_pending: array [slice] of 0..2;   -- events started and not yet begun on the lane
  lane_buf: array [slice] of buffer;     -- buffer of the event on the lane, or the next
  lane_busy: array [slice] of boolean;
  lane_sent: array [slice] of 0..WORDS;

  ev_fifo: array [0..EVFIFO-1] of evmessage;
  ev_count: 0..EVFIFO;
  lane_fifo: array [slice] of array [0..LANEFIFO-1] of laneword;
  lane_count: array [slice] of 0..LANEFIFO;

  -- slice
  rq: array [slice] of array [0..QUEUE-1] of rqentry;
  rq_count: array [slice] of 0..QUEUE;
  oq: array [slice] of array [0..OUTQ-1] of outentry;
  oq_count: array [slice] of 0..OUTQ;
  slice_line_buf: array [slice] of buffer;

  -- pulses on their way to the top, counted
  up_eoe: array [slice] of array [buffer] of 0..1;
  up_setup_done: array [slice] of 0..1;
  up_rd_ready: array [slice] of 0..OUTQ;
  up_rq_free: array [slice] of 0..QUEUE;
  down_pop: array [slice] of 0..OUTQ;

  -- top
  state: array [buffer] of bufstate;
  eoe_count: array [buffer] of 0..SLICES;
  read_buf: buffer;
  phase: linephase;
  line_buf: buffer;
  setup_count: 0..SLICES;
  line_points: 0..LINEPOINTS;
  event_lines: 0..EVENTLINES-1;
  release_pending: boolean;
  room: array [slice] of 0..QUEUE;
  ready_count: array [slice] of 0..OUTQ;
  issue_fifo: array [0..INFLIGHT-1] of outentry;
  issue_count: 0..INFLIGHT;

-- Queue helpers

procedure ev_push(kind: evkind; b: buffer);
begin
  assert ev_count < EVFIFO "event message fifo overflow";
  ev_fifo[ev_count].kind := kind;
  ev_fifo[ev_count].buf := b;
  ev_count := ev_count + 1;
end;

procedure ev_pop();
begin
  for i: 0..EVFIFO-1 do
    if i < EVFIFO-1 then
      ev_fifo[i] := ev_fifo[i+1];
    endif;
  end;
  undefine ev_fifo[EVFIFO-1];
  ev_count := ev_count - 1;
end;

procedure lane_push(k: slice; kind: lanekind; b: buffer; dropped: boolean);
begin
  assert lane_count[k] < LANEFIFO "lane fifo overflow";
  lane_fifo[k][lane_count[k]].kind := kind;
  lane_fifo[k][lane_count[k]].buf := b;
  lane_fifo[k][lane_count[k]].gen := gen[b];
  if kind = EOE then
    lane_fifo[k][lane_count[k]].dropped := dropped;
  else
    undefine lane_fifo[k][lane_count[k]].dropped;
  endif;
  lane_count[k] := lane_count[k] + 1;
end;

procedure lane_pop(k: slice);
begin
  for i: 0..LANEFIFO-1 do
    if i < LANEFIFO-1 then
      lane_fifo[k][i] := lane_fifo[k][i+1];
    endif;
  end;
  undefine lane_fifo[k][LANEFIFO-1];
  lane_count[k] := lane_count[k] - 1;
end;

procedure rq_push(k: slice; kind: rqkind; b: buffer; release: boolean);
begin
  assert rq_count[k] < QUEUE "request queue overflow";
  rq[k][rq_count[k]].kind := kind;
  rq[k][rq_count[k]].buf := b;
  if kind = POINT then
    rq[k][rq_count[k]].release := release;
  else
    undefine rq[k][rq_count[k]].release;
  endif;
  rq_count[k] := rq_count[k] + 1;
end;

procedure rq_pop(k: slice);
begin
  for i: 0..QUEUE-1 do
    if i < QUEUE-1 then
      rq[k][i] := rq[k][i+1];
    endif;
  end;
  undefine rq[k][QUEUE-1];
  rq_count[k] := rq_count[k] - 1;
end;

procedure oq_pop(k: slice);
begin
  for i: 0..OUTQ-1 do
    if i < OUTQ-1 then
      oq[k][i] := oq[k][i+1];
    endif;
  end;
  undefine oq[k][OUTQ-1];
  oq_count[k] := oq_count[k] - 1;
end;

procedure issue_pop();
begin
  for i: 0..INFLIGHT-1 do
    if i < INFLIGHT-1 then
      issue_fifo[i] := issue_fifo[i+1];
    endif;
  end;
  undefine issue_fifo[INFLIGHT-1];
  issue_count := issue_count - 1;
end;

-- Free a buffer at the top
procedure release_buffer(b: buffer);
begin
  assert b = read_buf "release of a buffer other than the read buffer";
  assert state[b] = READABLE "release of a buffer that is not READABLE";
  state[b] := FREE;
  undefine eoe_count[b];
  read_buf := 1 - read_buf;
end;

function all_room(): boolean;
begin
  for k: slice do
    if room[k] = 0 then
      return false;
    endif;
  end;
  return true;
end;

function drained(): boolean;
begin
  if enc_filling | ev_count > 0 | phase != BETWEEN | issue_count > 0 then
    return false;
  endif;
  for b: buffer do
    if state[b] != FREE then
      return false;
    endif;
  end;
  for k: slice do
    if lane_busy[k] | lane_pending[k] > 0 | lane_count[k] > 0 | rq_count[k] > 0 | oq_count[k] > 0 then
      return false;
    endif;
  end;
  return true;
end;

startstate "reset"
begin
  enc_filling := false;
  enc_buf := 0;
  for b: buffer do
    enc_done[b] := false;
    enc_drop[b] := false;
    enc_seen_free[b] := true;
    gen[b] := false;
    state[b] := FREE;
    undefine eoe_count[b];
  end;
  ev_count := 0;
  undefine ev_fifo;
  for k: slice do
    lane_pending[k] := 0;
    lane_buf[k] := 0;
    lane_busy[k] := false;
    undefine lane_sent[k];
    lane_count[k] := 0;
    undefine lane_fifo[k];
    rq_count[k] := 0;
    undefine rq[k];
    oq_count[k] := 0;
    undefine oq[k];
    undefine slice_line_buf[k];
    for b: buffer do
      up_eoe[k][b] := 0;
    end;
    up_setup_done[k] := 0;
    up_rd_ready[k] := 0;
    up_rq_free[k] := 0;
    down_pop[k] := 0;
    room[k] := QUEUE;
    ready_count[k] := 0;
  end;
  read_buf := 0;
  phase := BETWEEN;
  undefine line_buf;
  undefine setup_count;
  line_points := 0;
  event_lines := 0;
  release_pending := false;
  issue_count := 0;
  undefine issue_fifo;
end;

---------------------------------------------------------------- encoder

-- Sample the buf_free level, which reaches the encoder late
ruleset b: buffer do
  rule "encoder samples buf_free"
    enc_seen_free[b] != (state[b] = FREE)
  ==>
  begin
    enc_seen_free[b] := (state[b] = FREE);
  end;
end;

rule "encoder starts an event"
  !enc_filling & enc_seen_free[enc_buf]
==>
begin
  assert state[enc_buf] = FREE "encoder starts a buffer that is not FREE";
  enc_filling := true;
  gen[enc_buf] := !gen[enc_buf];
  enc_done[enc_buf] := false;
  enc_drop[enc_buf] := false;
  ev_push(EV_START, enc_buf);
  for k: slice do
    lane_pending[k] := lane_pending[k] + 1;
  end;
end;

-- A fill takes 2,048 cycles, far longer than buf_free takes to fall at the
-- encoder, so the encoder has seen the level low before it can finish.
rule "encoder takes the last beat"
  enc_filling & !enc_seen_free[enc_buf]
==>
begin
  enc_done[enc_buf] := true;
  ev_push(EV_DONE, enc_buf);
  enc_filling := false;
  enc_buf := 1 - enc_buf;
end;

-- Any lane still packing the event may overflow it
ruleset b: buffer do
  rule "event overflows"
    !enc_drop[b] & exists k: slice do lane_busy[k] & lane_buf[k] = b endexists
  ==>
  begin
    enc_drop[b] := true;
  end;
end;

ruleset k: slice do

  -- The first word of an event follows its first 32 beats, long after
  -- ev_start has reached the top.
  rule "lane begins an event"
    !lane_busy[k] & lane_pending[k] > 0 & state[lane_buf[k]] != FREE
  ==>
  begin
    lane_pending[k] := lane_pending[k] - 1;
    lane_busy[k] := true;
    lane_sent[k] := 0;
  end;

  rule "lane sends a stream word"
    lane_busy[k] & !enc_drop[lane_buf[k]] & lane_sent[k] < WORDS & lane_count[k] < LANEFIFO
  ==>
  begin
    lane_push(k, WORD, lane_buf[k], false);
    lane_sent[k] := lane_sent[k] + 1;
  end;

  -- A kept event ends after its last beat, a dropped one at once
  rule "lane sends end of event"
    lane_busy[k] & lane_count[k] < LANEFIFO
    & (enc_drop[lane_buf[k]] | (enc_done[lane_buf[k]] & lane_sent[k] > 0))
  ==>
  begin
    lane_push(k, EOE, lane_buf[k], enc_drop[lane_buf[k]]);
    lane_busy[k] := false;
    undefine lane_sent[k];
    lane_buf[k] := 1 - lane_buf[k];
  end;

end;

---------------------------------------------------------------- slice

ruleset k: slice do

  rule "slice writes a word"
    lane_count[k] > 0 & lane_fifo[k][0].kind = WORD
  ==>
  var b: buffer;
  begin
    b := lane_fifo[k][0].buf;
    assert lane_fifo[k][0].gen = gen[b] "word of an older fill of the buffer";
    assert state[b] = FILLING | state[b] = FULL "word written into a buffer that is not filling";
    lane_pop(k);
  end;

  rule "slice takes end of event"
    lane_count[k] > 0 & lane_fifo[k][0].kind = EOE
  ==>
  var b: buffer;
  begin
    b := lane_fifo[k][0].buf;
    assert lane_fifo[k][0].gen = gen[b] "end of an older fill of the buffer";
    assert up_eoe[k][b] = 0 "second end of event in flight";
    up_eoe[k][b] := 1;
    lane_pop(k);
  end;

  rule "slice sets up a line"
    rq_count[k] > 0 & rq[k][0].kind = SETUP
  ==>
  begin
    assert state[rq[k][0].buf] = READABLE "line set up on a buffer that is not READABLE";
    slice_line_buf[k] := rq[k][0].buf;
    rq_pop(k);
    up_setup_done[k] := 1;
    up_rq_free[k] := up_rq_free[k] + 1;
  end;

  rule "slice copies a point"
    rq_count[k] > 0 & rq[k][0].kind = POINT & oq_count[k] < OUTQ
  ==>
  begin
    assert rq[k][0].buf = slice_line_buf[k] "point read from another buffer than its line";
    assert state[slice_line_buf[k]] = READABLE "point read from a buffer that is not READABLE";
    oq[k][oq_count[k]].buf := rq[k][0].buf;
    oq[k][oq_count[k]].release := rq[k][0].release;
    oq_count[k] := oq_count[k] + 1;
    rq_pop(k);
    up_rd_ready[k] := up_rd_ready[k] + 1;
    up_rq_free[k] := up_rq_free[k] + 1;
  end;

  rule "slice issues a point"
    down_pop[k] > 0
  ==>
  begin
    assert oq_count[k] > 0 "iss_pop with an empty output queue";
    oq_pop(k);
    down_pop[k] := down_pop[k] - 1;
  end;

end;

---------------------------------------------------------------- top

rule "top takes an event message"
  ev_count > 0
==>
var b: buffer;
begin
  b := ev_fifo[0].buf;
  switch ev_fifo[0].kind
  case EV_START:
    assert state[b] = FREE "ev_start on a buffer that is not FREE";
    state[b] := FILLING;
    eoe_count[b] := 0;
  case EV_DONE:
    assert state[b] = FILLING "ev_done on a buffer that is not FILLING";
    if eoe_count[b] = SLICES then
      state[b] := READABLE;
    else
      state[b] := FULL;
    endif;
  endswitch;
  ev_pop();
end;

ruleset k: slice do

  -- A dropped event sends its end word at once, so eoe can come while FILLING
  ruleset b: buffer do
    rule "top takes eoe"
      up_eoe[k][b] > 0
    ==>
    begin
      assert state[b] = FILLING | state[b] = FULL "eoe on a buffer that is not filling";
      up_eoe[k][b] := 0;
      eoe_count[b] := eoe_count[b] + 1;
      if state[b] = FULL & eoe_count[b] = SLICES then
        state[b] := READABLE;
      endif;
    end;
  end;

  rule "top takes setup_done"
    up_setup_done[k] > 0
  ==>
  begin
    assert phase = SETUP_WAIT "setup_done outside a setup";
    up_setup_done[k] := 0;
    setup_count := setup_count + 1;
    if setup_count = SLICES then
      phase := IN_LINE;
      undefine setup_count;
    endif;
  end;

  rule "top takes rd_ready"
    up_rd_ready[k] > 0
  ==>
  begin
    up_rd_ready[k] := up_rd_ready[k] - 1;
    assert ready_count[k] < OUTQ "rd_ready count above the output queue";
    ready_count[k] := ready_count[k] + 1;
  end;

  rule "top takes rq_free"
    up_rq_free[k] > 0
  ==>
  begin
    up_rq_free[k] := up_rq_free[k] - 1;
    assert room[k] < QUEUE "request queue room above its depth";
    room[k] := room[k] + 1;
  end;

end;

rule "top sends a line setup"
  phase = BETWEEN & all_room() & state[read_buf] = READABLE
  & (EARLY_SETUP | !release_pending)
==>
begin
  line_buf := read_buf;
  for k: slice do
    rq_push(k, SETUP, read_buf, false);
    room[k] := room[k] - 1;
  end;
  phase := SETUP_WAIT;
  setup_count := 0;
end;

-- end: 0 inside the line, 1 line_end, 2 release
ruleset end_kind: 0..2 do
  rule "top accepts a point"
    phase = IN_LINE & all_room() & issue_count < INFLIGHT
    & (end_kind = 0 -> line_points < LINEPOINTS - 1)
    & (end_kind = 1 -> event_lines < EVENTLINES - 1)
  ==>
  var release: boolean;
  begin
    release := (end_kind = 2);
    for k: slice do
      rq_push(k, POINT, line_buf, release);
      room[k] := room[k] - 1;
    end;
    issue_fifo[issue_count].buf := line_buf;
    issue_fifo[issue_count].release := release;
    issue_count := issue_count + 1;
    if end_kind = 0 then
      line_points := line_points + 1;
    else
      phase := BETWEEN;
      undefine line_buf;
      line_points := 0;
      if release then
        event_lines := 0;
        if RELEASE_AT_ACCEPT then
          release_buffer(issue_fifo[issue_count-1].buf);
        else
          release_pending := true;
        endif;
      else
        event_lines := event_lines + 1;
      endif;
    endif;
  end;
end;

rule "top issues a point"
  forall k: slice do ready_count[k] > 0 endforall
==>
begin
  assert issue_count > 0 "issue without an accepted point";
  for k: slice do
    ready_count[k] := ready_count[k] - 1;
    assert down_pop[k] < OUTQ "iss_pop count above the output queue";
    down_pop[k] := down_pop[k] + 1;
  end;
  if issue_fifo[0].release & !RELEASE_AT_ACCEPT then
    release_buffer(issue_fifo[0].buf);
    release_pending := false;
  endif;
  issue_pop();
end;

---------------------------------------------------------------- checks

invariant "a readable buffer has every eoe"
  forall b: buffer do
    state[b] = READABLE -> eoe_count[b] = SLICES
  endforall;

invariant "no word in flight for a readable buffer"
  forall k: slice do
    forall i: 0..LANEFIFO-1 do
      (i < lane_count[k] & lane_fifo[k][i].kind = WORD) ->
        state[lane_fifo[k][i].buf] != READABLE
    endforall
  endforall;

invariant "read buffer is the oldest not FREE"
  state[read_buf] = FREE -> state[1 - read_buf] = FREE;

invariant "request queue count matches the room"
  forall k: slice do
    room[k] + rq_count[k] + up_rq_free[k] = QUEUE
  endforall;

-- Reach the collisions that the checks are about
cover "eoe taken while the buffer fills"
  exists b: buffer do state[b] = FILLING & eoe_count[b] > 0 endexists;

cover "one buffer fills while a line reads the other"
  exists b: buffer do state[b] = FILLING & phase = IN_LINE & line_buf = 1 - b endexists;

cover "release waits for issue while the next event is readable"
  release_pending & state[1 - read_buf] = READABLE;

cover "request queues full"
  forall k: slice do rq_count[k] = QUEUE endforall;
