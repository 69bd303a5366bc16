-- flow-state read-modify-write pipeline of one flow, cycle by cycle

const
  FRAME: 32;
  GROUPS: 14;
  STEP: 1;
  ACC_SPAN: 4;

  -- the specification's first-packet rule, kept switchable to show that it is needed
  FIRST_OUTSIDE_MASK: true;

  -- rules added by the model's findings
  RUNNING_AT_WRITE: true;
  STEP_SAMPLED_AT_READ: true;
  START_FOLLOWS_STEP: true;

type
  cycle_t: 0..FRAME-1;
  acc_t: 0..ACC_SPAN-1;
  word_t: 0..3;
  user_t: enum { IDLE, SEQUENCER, RECOVERY };
  kind_t: enum { FIRST, UPDATE, RESTART, DROP };
  seq_t: enum { OFF, WAIT, ACTIVE, DONE };

var
  fc: cycle_t;
  acc: acc_t;
  acc_prev: acc_t;

  -- flow flags
  running: boolean;
  waiting: boolean;
  filling: boolean;
  step_pending: boolean;
  run_mask: boolean;

  -- macro contents that the checks follow: the step count held in word 1
  word1_steps: acc_t;
  word1_touched: boolean;
  last_user: user_t;

  -- sequencer
  seq: seq_t;
  seq_start: cycle_t;
  seq_steps: acc_t;

  -- clock recovery, one header at a time
  cr_busy: boolean;
  cr_time: 0..17;
  cr_kind: kind_t;
  cr_steps: acc_t;
  cr_eff: acc_t;
  cr_local: acc_t;

function wrap(x: 0..3 * ACC_SPAN): acc_t;
begin
  return x % ACC_SPAN;
end;

function acc_eff(): acc_t;
begin
  if step_pending then
    return acc_prev;
  endif;
  return acc;
end;

procedure port(user: user_t);
begin
  if last_user != IDLE then
    error "two accesses to the flow-state macro in one cycle";
  endif;
  if user = SEQUENCER & fc % 2 != 0 then
    error "sequencer access in an odd cycle";
  endif;
  if user = RECOVERY & fc % 2 != 1 then
    error "clock recovery access in an even cycle";
  endif;
  last_user := user;
end;

procedure cr_done();
begin
  cr_busy := false;
  undefine cr_time;
  undefine cr_kind;
  undefine cr_steps;
  undefine cr_eff;
  undefine cr_local;
end;

startstate
begin
  fc := 0;
  acc := 0;
  acc_prev := 0;
  running := false;
  waiting := true;
  filling := false;
  step_pending := false;
  run_mask := false;
  word1_steps := 0;
  word1_touched := false;
  last_user := IDLE;
  seq := OFF;
  undefine seq_start;
  undefine seq_steps;
  cr_busy := false;
  undefine cr_time;
  undefine cr_kind;
  undefine cr_steps;
  undefine cr_eff;
  undefine cr_local;
end;

-- one core cycle: header arrival, in-window result, step at the frame boundary, end of a zero fill,
-- start of the flow's slot in the frame

ruleset header: boolean; inside: boolean; step: boolean; fill_end: boolean; slot: 0..2 do
  rule "cycle"
    (fc % 2 = 1 | !header) &
    (fc = FRAME - 1 | (!step & slot = 0)) &
    (filling | !fill_end)
  ==>
  var
    next: cycle_t;
    idle: boolean;
  begin
    last_user := IDLE;
    idle := !cr_busy;

    -- sequencer, even cycles
    if seq = WAIT & fc = seq_start then
      seq := ACTIVE;
    endif;
    if seq = ACTIVE then
      if fc = seq_start then
        port(SEQUENCER);
      elsif fc = seq_start + 2 then
        port(SEQUENCER);
        seq_steps := word1_steps;
        word1_touched := false;
      elsif fc = seq_start + 4 then
        port(SEQUENCER);
      elsif fc = seq_start + 6 + GROUPS then
        port(SEQUENCER);
        assert !word1_touched "read position written by clock recovery lost to the sequencer's write";
        if step_pending then
          word1_steps := wrap(seq_steps + STEP);
          step_pending := false;
        else
          word1_steps := seq_steps;
        endif;
        seq := DONE;
        undefine seq_start;
        undefine seq_steps;
      endif;
    endif;

    -- clock recovery, odd cycles
    if cr_busy then
      cr_time := cr_time + 1;
      switch cr_time
      case 2, 4, 6:
        port(RECOVERY);
        if cr_time = 2 then
          cr_steps := word1_steps;
          if STEP_SAMPLED_AT_READ then
            cr_eff := acc_eff();
          endif;
        endif;
        if cr_time = 4 & !STEP_SAMPLED_AT_READ then
          cr_eff := acc_eff();
        endif;
      case 8:
        -- decision on the registered words
        if waiting then
          if filling | (FIRST_OUTSIDE_MASK & run_mask) then
            cr_kind := DROP;
          else
            cr_kind := FIRST;
            if !RUNNING_AT_WRITE then
              running := true;
              waiting := false;
            endif;
          endif;
        elsif running then
          if inside then
            cr_kind := UPDATE;
            assert cr_steps = cr_eff "loop error moved by a step";
          else
            cr_kind := RESTART;
            running := false;
            waiting := true;
            filling := true;
          endif;
        else
          error "header for a flow that is neither running nor waiting";
        endif;
        if cr_kind = DROP then
          cr_done();
        endif;
      case 10:
        port(RECOVERY);
        switch cr_kind
        case FIRST:
          if START_FOLLOWS_STEP then
            word1_steps := acc;
          else
            word1_steps := cr_local;
          endif;
          word1_touched := true;
          running := true;
          waiting := false;
        case RESTART:
          cr_done();
        case UPDATE:
        else
          error "clock recovery write without a decision";
        endswitch;
      case 12:
        port(RECOVERY);
      case 14:
        port(RECOVERY);
        if cr_kind = UPDATE then
          cr_done();
        endif;
      case 16:
        port(RECOVERY);
        cr_done();
      else
      endswitch;
    endif;
    if header & idle then
      cr_busy := true;
      cr_time := 0;
      cr_local := acc;
      port(RECOVERY);
    endif;

    if fill_end then
      filling := false;
    endif;

    -- frame boundary: media time, ts_sync step and run-mask snapshot
    next := (fc + 1) % FRAME;
    if next = 0 then
      assert seq != ACTIVE & seq != WAIT "sequencer overran the frame";
      if step then
        acc_prev := acc;
        acc := wrap(acc + STEP);
      endif;
      run_mask := running;
      if running then
        seq := WAIT;
        seq_start := slot * 2;
        step_pending := step;
      else
        seq := OFF;
      endif;
    endif;
    fc := next;
  end;
end;

invariant "read position follows every step"
  (running & !(cr_busy & !isundefined(cr_kind) & cr_kind = FIRST)) ->
    (step_pending -> word1_steps = acc_prev) & (!step_pending -> word1_steps = acc);

liveness "flow can reach running"
  running;

liveness "clock recovery can take a header"
  !cr_busy;
