-- jitter-buffer slot protocol of one channel, scaled to four slots

const
  SLOTS: 4;
  TAGS: 2;
  SPAN: 16;
  TAP_LOW: 1;
  TAPS: 2;
  WIN_LOW: 0;
  WIN_HIGH: 1;
  LINK: 2;
  MAX_SAMPLES: 2;
  SILENCE: 5;
  RESTART: 2;

  -- rules added by the model's findings
  RESTART_FILL: true;
  SCRUB: true;
  SILENCE_AT_HEADER: true;
  NEWEST_RESYNC: true;

type
  index_t: 0..SPAN-1;
  signed_t: -2 * SPAN..2 * SPAN;
  slot_t: 0..SLOTS-1;
  status_t: enum { OFF, FILL, WAIT, RUN };
  phase_t: enum { NONE, TAP, WRITE, DONE };
  word_t: record
    zero: boolean;
    index: index_t;
    current: boolean;
  end;

var
  status: status_t;
  silence_fill: boolean;
  fill_next: slot_t;
  fill_crossed: boolean;
  silence: 0..SILENCE;
  armed: boolean;
  rp: index_t;
  newest: index_t;
  misses: 0..RESTART-1;
  steady: 0..SILENCE;
  buffer: array [slot_t] of word_t;

  pkt_active: boolean;
  pkt_next: index_t;
  pkt_left: 1..MAX_SAMPLES;
  pkt_low: index_t;
  pkt_crossed: boolean;

  seq_phase: phase_t;
  seq_rp: index_t;
  seq_newest: index_t;
  seq_tap: 0..TAPS-1;

function wrap(x: signed_t): index_t;
begin
  return (x + SPAN) % SPAN;
end;

function delta(a: index_t; b: index_t): signed_t;
var d: index_t;
begin
  d := wrap(a - b);
  if d >= SPAN / 2 then
    return d - SPAN;
  endif;
  return d;
end;

function tag(n: index_t): 0..TAGS-1;
begin
  return (n / SLOTS) % TAGS;
end;

function word_tag(w: word_t): 0..TAGS-1;
begin
  if w.zero then
    return 0;
  endif;
  return tag(w.index);
end;

function in_window(n: index_t; low: index_t): boolean;
begin
  return delta(n, low) >= 0 & delta(n, low) <= WIN_HIGH - WIN_LOW;
end;

-- a sample of the current stream at or above the oldest tap
function readable(w: word_t): boolean;
begin
  return status = RUN & !w.zero & w.current & delta(w.index, wrap(rp - TAP_LOW)) >= 0;
end;

procedure clear_word(s: slot_t);
begin
  buffer[s].zero := true;
  undefine buffer[s].index;
  undefine buffer[s].current;
end;

procedure end_packet();
begin
  pkt_active := false;
  undefine pkt_next;
  undefine pkt_left;
  undefine pkt_low;
  undefine pkt_crossed;
end;

procedure start_fill();
begin
  status := FILL;
  silence_fill := false;
  fill_next := 0;
  fill_crossed := false;
  undefine silence;
  undefine armed;
  undefine misses;
end;

startstate
begin
  status := OFF;
  silence_fill := false;
  undefine fill_next;
  undefine fill_crossed;
  undefine silence;
  undefine armed;
  undefine rp;
  undefine newest;
  undefine misses;
  undefine steady;
  for s: slot_t do
    clear_word(s);
  end;
  end_packet();
  seq_phase := NONE;
  undefine seq_rp;
  undefine seq_newest;
  undefine seq_tap;
end;

-- host

rule "enable"
  status = OFF
==>
begin
  start_fill();
end;

rule "disable"
  status != OFF
==>
begin
  status := OFF;
  silence_fill := false;
  undefine fill_next;
  undefine fill_crossed;
  undefine silence;
  undefine armed;
  undefine misses;
end;

-- clock recovery: header of a flow that is not waiting for a first packet

-- timestamps are taken relative to the read position: one value beyond each edge stands for every late or early packet

ruleset offset: -MAX_SAMPLES..WIN_HIGH + 1; count: 1..MAX_SAMPLES do
  rule "header"
    !pkt_active & status != OFF & !(status = WAIT & seq_phase = NONE)
  ==>
  var
    ts: index_t;
    last: index_t;
    inside: boolean;
  begin
    if isundefined(rp) then
      ts := 0;
    else
      ts := wrap(rp + offset);
    endif;
    last := wrap(ts + count - 1);
    switch status
    case FILL:
      -- dropped while filling
    case WAIT:
      -- first packet refused while the flow is in the run mask
      assert seq_phase != NONE "first packet refused outside the run mask";
    case RUN:
      if !silence_fill then
        inside := false;
        for i := 0 to count - 1 do
          if in_window(wrap(ts + i), wrap(rp + WIN_LOW)) then
            inside := true;
          endif;
        end;
        if !inside then
          if misses + 1 = RESTART then
            if RESTART_FILL then
              start_fill();
            else
              status := WAIT;
              undefine silence;
              undefine armed;
              undefine misses;
            endif;
          else
            misses := misses + 1;
          endif;
        else
          misses := 0;
          if delta(last, newest) > 0 | (NEWEST_RESYNC & delta(newest, wrap(rp + WIN_LOW)) < 0) then
            newest := last;
          endif;
          if SILENCE_AT_HEADER then
            silence := 0;
            armed := true;
          endif;
          pkt_active := true;
          pkt_next := ts;
          pkt_left := count;
          pkt_low := wrap(rp + WIN_LOW);
          pkt_crossed := false;
        endif;
      endif;
    else
      error "header in a state that does not take one";
    endswitch;
  end;
end;

-- clock recovery: first packet
-- a start from local media time that holds the whole packet, or else the fallback from the timestamp

ruleset ts: index_t; count: 1..MAX_SAMPLES; slack: 0..WIN_HIGH - WIN_LOW; aligned: boolean do
  rule "first packet"
    !pkt_active & status = WAIT & seq_phase = NONE &
    (aligned -> slack <= WIN_HIGH - WIN_LOW - (count - 1))
  ==>
  var
    start: index_t;
  begin
    if aligned then
      start := wrap(ts - WIN_LOW - slack);
    else
      start := wrap(ts + count - LINK);
    endif;
    status := RUN;
    for s: slot_t do
      if !buffer[s].zero then
        buffer[s].current := false;
      endif;
    end;
    rp := start;
    newest := wrap(ts + count - 1);
    misses := 0;
    steady := SILENCE;
    silence := 0;
    armed := true;
    pkt_active := true;
    pkt_next := ts;
    pkt_left := count;
    pkt_low := wrap(start + WIN_LOW);
    pkt_crossed := false;
  end;
end;

-- writer: one sample of the current packet

rule "sample"
  pkt_active
==>
var
  n: index_t;
  s: slot_t;
begin
  n := pkt_next;
  s := n % SLOTS;
  if status = RUN & in_window(n, pkt_low) then
    if readable(buffer[s]) & buffer[s].index != n then
      error "sample overwrites a sample that a tap can still read";
    endif;
    buffer[s].zero := false;
    buffer[s].index := n;
    buffer[s].current := true;
    silence := 0;
    armed := true;
  endif;
  if pkt_left = 1 then
    end_packet();
  else
    pkt_left := pkt_left - 1;
    pkt_next := wrap(n + 1);
  endif;
end;

-- writer: zero fill after enable, restart or silence

rule "fill"
  status = FILL | silence_fill
==>
begin
  if readable(buffer[fill_next]) then
    error "zero fill clears a sample that a tap can still read";
  endif;
  clear_word(fill_next);
  if fill_next = SLOTS - 1 then
    if status = FILL then
      status := WAIT;
    endif;
    silence_fill := false;
    undefine fill_next;
    undefine fill_crossed;
  else
    fill_next := fill_next + 1;
  endif;
end;

-- sequencer: frame start and run-mask snapshot
-- a packet takes less than one frame and a fill about one frame of a 128-sample buffer, so at most
-- one frame start falls inside either

rule "frame"
  (seq_phase = NONE | seq_phase = DONE) & !(pkt_active & pkt_crossed) &
  !((status = FILL | silence_fill) & fill_crossed)
==>
begin
  if pkt_active then
    pkt_crossed := true;
  endif;
  if status = FILL | silence_fill then
    fill_crossed := true;
  endif;
  if status = RUN then
    if silence < SILENCE then
      silence := silence + 1;
    endif;
    if silence = SILENCE & armed & !silence_fill then
      silence_fill := true;
      fill_next := 0;
      fill_crossed := false;
      armed := false;
    endif;
    seq_phase := TAP;
    seq_rp := rp;
    seq_newest := newest;
    seq_tap := 0;
  else
    seq_phase := NONE;
    undefine rp;
    undefine newest;
    undefine steady;
  endif;
end;

rule "tap"
  seq_phase = TAP
==>
var
  k: index_t;
  w: word_t;
begin
  k := wrap(seq_rp - TAP_LOW + seq_tap);
  w := buffer[k % SLOTS];
  if delta(k, seq_newest) <= 0 & word_tag(w) = tag(k) & !w.zero then
    assert w.index = k & w.current "tap reads a stale sample with a matching tag";
  endif;
  if seq_tap = TAPS - 1 then
    seq_phase := WRITE;
    undefine seq_tap;
  else
    seq_tap := seq_tap + 1;
  endif;
end;

-- the ratio stays within 1000 ppm of 1.0, so the read position slips by one sample at most once in
-- any run of SILENCE frames

ruleset advance: 0..2 do
  rule "write read position"
    seq_phase = WRITE & (advance = 1 | steady = SILENCE)
  ==>
  var
    m: index_t;
  begin
    assert rp = seq_rp "read position changed during the sequencer's read-modify-write";
    rp := wrap(seq_rp + advance);
    if advance = 1 then
      if steady < SILENCE then
        steady := steady + 1;
      endif;
    else
      steady := 0;
    endif;
    if SCRUB then
      m := wrap(seq_rp - TAP_LOW);
      while m != wrap(seq_rp - TAP_LOW + advance) do
        if readable(buffer[m % SLOTS]) then
          error "scrub clears a sample that a tap can still read";
        endif;
        clear_word(m % SLOTS);
        m := wrap(m + 1);
      end;
    endif;
    seq_phase := DONE;
    undefine seq_rp;
    undefine seq_newest;
  end;
end;

-- order: a written sample of the running stream is never newer than the newest index
invariant "newest index covers every written sample"
  status = RUN ->
    forall s: slot_t do
      buffer[s].zero | !buffer[s].current | delta(buffer[s].index, newest) <= 0
    end;
