-- Accumulate pipelines, kick passes and migration against the slot bitmaps, one slot per bank
-- Sums are kept modulo 3 with every force equal to one, because modulo 4 ran
-- 285 s on 4 threads. Lane stalls on the position FIFO and the full cell are left out.

const
  SLOTS: 2;
  MODULUS: 3;

type
  slot_t: 0..SLOTS - 1;
  sum_t: 0..MODULUS - 1;
  class_t: enum { FAST, SLOW };
  stream_t: enum { OPEN, MARKED };
  stage_t: record
    valid: boolean;
    slot: slot_t;
    sum: sum_t;
  end;
  pipe_t: record
    stream: stream_t;
    r: stage_t;
    a: stage_t;
    w: stage_t;
    w2: stage_t;
    accumulator: array [slot_t] of sum_t;
    reference: array [slot_t] of sum_t;
  end;
  phase_t: enum { STEP, PASS_KD, PASS_B, MIGRATE };
  beat_t: 0..2 * SLOTS;

var
  pipe: array [class_t] of pipe_t;
  free: array [slot_t] of boolean;
  leave: array [slot_t] of boolean;
  phase: phase_t;
  pass_slot: slot_t;
  out_read: stage_t;
  in_write: stage_t;

-- beat 0 is idle, then a packet per slot, then the same with tlast
function beat_valid(b: beat_t): boolean;
begin
  return b > 0;
end;

function beat_slot(b: beat_t): slot_t;
begin
  return (b - 1) % SLOTS;
end;

function beat_last(b: beat_t): boolean;
begin
  return b > SLOTS;
end;

function drained(c: class_t): boolean;
begin
  return !pipe[c].r.valid & !pipe[c].a.valid & !pipe[c].w.valid;
end;

function leavers_left(): boolean;
begin
  return exists s: slot_t do leave[s] end;
end;

function free_in_bank(bank: 0..1): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if s % 2 = bank & free[s] then n := n + 1; end;
  end;
  return n;
end;

function holds_slot(st: stage_t; s: slot_t): boolean;
begin
  if st.valid then
    return st.slot = s;
  end;
  return false;
end;

procedure empty_stage(var st: stage_t);
begin
  st.valid := false;
  undefine st.slot;
  undefine st.sum;
end;

-- One clock edge of one class pipeline. The register file reads the old
-- word when a read and a write meet on one address, so a packet two behind
-- takes the W2 copy of the landed sum.
procedure clock_pipe(c: class_t; b: beat_t; lane: boolean);
var p: pipe_t;
    base: sum_t;
    sum: sum_t;
    s: slot_t;
begin
  p := pipe[c];

  -- A stage select and add
  if p.a.valid then
    if holds_slot(p.w, p.a.slot) then
      base := p.w.sum;
    elsif holds_slot(p.w2, p.a.slot) then
      base := p.w2.sum;
    else
      base := p.a.sum;
    end;
    sum := (base + 1) % MODULUS;
  end;

  -- lane read and clear
  if lane then
    assert drained(c) "pass over a class whose pipeline is not drained";
    assert p.accumulator[pass_slot] = p.reference[pass_slot] "pass reads a wrong sum";
    pipe[c].accumulator[pass_slot] := 0;
    pipe[c].reference[pass_slot] := 0;
  end;

  -- W stage write
  if p.w.valid then
    pipe[c].accumulator[p.w.slot] := p.w.sum;
  end;

  -- shift
  pipe[c].w2 := p.w;
  if p.a.valid then
    pipe[c].w.valid := true;
    pipe[c].w.slot := p.a.slot;
    pipe[c].w.sum := sum;
  else
    empty_stage(pipe[c].w);
  end;
  if p.r.valid then
    pipe[c].a.valid := true;
    pipe[c].a.slot := p.r.slot;
    pipe[c].a.sum := p.accumulator[p.r.slot];
  else
    empty_stage(pipe[c].a);
  end;

  -- accept, or discard a stray packet
  empty_stage(pipe[c].r);
  if beat_valid(b) then
    assert p.stream = OPEN "packet while tready is low";
    s := beat_slot(b);
    if !free[s] & !leave[s] then
      pipe[c].r.valid := true;
      pipe[c].r.slot := s;
      pipe[c].reference[s] := (p.reference[s] + 1) % MODULUS;
    end;
    if beat_last(b) then
      pipe[c].stream := MARKED;
    end;
  end;
end;

procedure start_state();
begin
  for c: class_t do
    pipe[c].stream := OPEN;
    empty_stage(pipe[c].r);
    empty_stage(pipe[c].a);
    empty_stage(pipe[c].w);
    empty_stage(pipe[c].w2);
    for s: slot_t do
      pipe[c].accumulator[s] := 0;
      pipe[c].reference[s] := 0;
    end;
  end;
  for s: slot_t do
    free[s] := false;
    leave[s] := false;
  end;
  phase := STEP;
  undefine pass_slot;
  empty_stage(out_read);
  empty_stage(in_write);
end;

startstate "cell full after a load"
begin
  start_state();
end;

startstate "one free slot per bank after a load"
begin
  start_state();
  free[0] := true;
  free[1] := true;
end;

-- One rule is one clock edge of the whole block. The inputs of the edge are
-- one beat per force stream, whether pass B marks the slot as a leaver, and
-- the head of the migrate_in buffer (0 empty, 1 arrival, 2 NI marker).
ruleset fast_beat: beat_t; slow_beat: beat_t; marks: boolean; arrival: 0..2 do
  rule "clock"
    (fast_beat = 0 | pipe[FAST].stream = OPEN)
    & (slow_beat = 0 | pipe[SLOW].stream = OPEN)
    & (!marks | (phase = PASS_B & !free[pass_slot]))
    & (arrival = 0 | phase = MIGRATE)
    & (arrival != 1 | exists s: slot_t do free[s] end)
  ==>
  var lane_fast: boolean;
      lane_slow: boolean;
      bank: 0..1;
      found: boolean;
  begin
    lane_fast := phase = PASS_KD | phase = PASS_B;
    lane_slow := phase = PASS_B;

    -- migrate_in write lands
    if in_write.valid then
      for c: class_t do
        assert pipe[c].accumulator[in_write.slot] = 0 "arrival slot has a nonzero sum";
        assert !holds_slot(pipe[c].r, in_write.slot)
             & !holds_slot(pipe[c].a, in_write.slot)
             & !holds_slot(pipe[c].w, in_write.slot) "packet in flight to an arrival slot";
      end;
      free[in_write.slot] := false;
      empty_stage(in_write);
    end;

    -- migrate_out read completes
    if out_read.valid then
      free[out_read.slot] := true;
      leave[out_read.slot] := false;
      empty_stage(out_read);
    end;

    clock_pipe(FAST, fast_beat, lane_fast);
    clock_pipe(SLOW, slow_beat, lane_slow);

    -- pass B leave marking
    if marks then
      leave[pass_slot] := true;
    end;

    -- migration
    if phase = MIGRATE then
      if leavers_left() then
        if out_read.valid = false then
          found := false;
          for s: slot_t do
            if !found & leave[s] then
              out_read.valid := true;
              out_read.slot := s;
              found := true;
            end;
          end;
        end;
      elsif !out_read.valid & !in_write.valid then
        if arrival = 1 then
          if free_in_bank(1) > free_in_bank(0) then bank := 1; else bank := 0; end;
          found := false;
          for s: slot_t do
            if !found & s % 2 = bank & free[s] then
              in_write.valid := true;
              in_write.slot := s;
              found := true;
            end;
          end;
        elsif arrival = 2 then
          phase := STEP;
        end;
      end;
    end;

    -- passes
    if phase = PASS_KD | phase = PASS_B then
      if pass_slot = SLOTS - 1 then
        pipe[FAST].stream := OPEN;
        if phase = PASS_B then
          pipe[SLOW].stream := OPEN;
          phase := MIGRATE;
        else
          phase := STEP;
        end;
        undefine pass_slot;
      else
        pass_slot := pass_slot + 1;
      end;
    elsif phase = STEP then
      if pipe[FAST].stream = MARKED & drained(FAST) then
        if pipe[SLOW].stream = OPEN then
          phase := PASS_KD;
          pass_slot := 0;
        elsif drained(SLOW) then
          phase := PASS_B;
          pass_slot := 0;
        end;
      end;
    end;
  end;
end;

invariant "drained sums match the reference"
  forall c: class_t do
    !drained(c) | forall s: slot_t do pipe[c].accumulator[s] = pipe[c].reference[s] end
  end;

invariant "a leaver is never free"
  forall s: slot_t do !(leave[s] & free[s]) end;
