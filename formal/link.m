-- Migration links, free-slot allocation and release, two slots per bank
-- Both links have zero latency, the worst case for the credit grant after reset.

const
  SLOTS: 4;
  SUBSETS: 16;
  ATOMS: 5;
  IN_DEPTH: 4;
  NI_DEPTH: 2;
  SKEW: 2;
  RESET_MIN: 3;
  NI_GRANT_DELAY: 16;
  SWEEP: 128;

type
  atom_t: scalarset(ATOMS);
  slot_t: 0..SLOTS - 1;
  subset_t: 0..SUBSETS - 1;
  in_index_t: 0..IN_DEPTH - 1;
  in_count_t: 0..IN_DEPTH;
  ni_index_t: 0..NI_DEPTH - 1;
  ni_count_t: 0..NI_DEPTH;
  line_timer_t: 0..RESET_MIN;
  kind_t: enum { ATOM, MARKER };
  flit_t: record
    kind: kind_t;
    atom: atom_t;
  end;
  end_state_t: enum { IN_RESET, WAITING, RUNNING };
  link_end_t: record
    state: end_state_t;
    timer: 0..SWEEP;
    ungranted: 0..IN_DEPTH;
    granted_this_cycle: boolean;
  end;
  sequencer_t: enum { STOPPED, PASSES, RELEASED, LOADING, UNLOADING };
  out_phase_t: enum { OUT_IDLE, OUT_SCAN, OUT_HOLD, OUT_MARKER, OUT_DONE };

var
  -- reset line and both ends
  line_low: boolean;
  line_timer: line_timer_t;
  ours: link_end_t;
  ni: link_end_t;
  resets_left: 0..1;
  lost_in_reset: boolean;

  -- cell
  word: array [slot_t] of atom_t;
  free: array [slot_t] of boolean;
  leave: array [slot_t] of boolean;
  sequencer: sequencer_t;
  overflow: boolean;

  -- migrate_out
  out_phase: out_phase_t;
  out_pointer: 0..SLOTS;
  out_word: atom_t;
  out_credits: 0..NI_DEPTH;

  -- migrate_in
  in_buffer: array [in_index_t] of flit_t;
  in_count: in_count_t;
  in_marker_taken: boolean;

  -- network interface
  ni_credits: 0..IN_DEPTH;
  ni_buffer: array [ni_index_t] of flit_t;
  ni_count: ni_count_t;
  ni_markers_ahead: 0..1;
  network: array [atom_t] of boolean;

function chosen_bit(chosen: subset_t; s: slot_t): boolean;
var rest: subset_t;
begin
  rest := chosen;
  for i: slot_t do
    if i < s then rest := rest / 2; end;
  end;
  return rest % 2 = 1;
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

function leavers_left(): boolean;
begin
  return exists s: slot_t do leave[s] end;
end;

function cell_full(): boolean;
begin
  return forall s: slot_t do !free[s] end;
end;

function placing(): boolean;
begin
  return ours.state != IN_RESET
       & !in_marker_taken
       & ((sequencer = RELEASED & !leavers_left()) | sequencer = LOADING);
end;

function overflow_stop(): boolean;
begin
  return overflow & placing() & in_count > 0 & in_buffer[0].kind = ATOM & cell_full();
end;

function copies(a: atom_t): 0..10;
var n: 0..10;
begin
  n := 0;
  if network[a] then n := n + 1; end;
  for s: slot_t do
    if !free[s] then
      if word[s] = a then n := n + 1; end;
    end;
  end;
  if out_phase = OUT_HOLD then
    if out_word = a then n := n + 1; end;
  end;
  for i: in_index_t do
    if i < in_count then
      if in_buffer[i].kind = ATOM then
        if in_buffer[i].atom = a then n := n + 1; end;
      end;
    end;
  end;
  for i: ni_index_t do
    if i < ni_count then
      if ni_buffer[i].kind = ATOM then
        if ni_buffer[i].atom = a then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- end reset and window bookkeeping
procedure clear_ours();
begin
  ours.state := IN_RESET;
  undefine ours.timer;
  ours.ungranted := IN_DEPTH;
  ours.granted_this_cycle := false;
  undefine word;
  for s: slot_t do
    free[s] := true;
    leave[s] := false;
  end;
  sequencer := STOPPED;
  overflow := false;
  out_phase := OUT_IDLE;
  undefine out_pointer;
  undefine out_word;
  out_credits := 0;
  undefine in_buffer;
  in_count := 0;
  in_marker_taken := false;
end;

procedure clear_ni();
begin
  ni.state := IN_RESET;
  undefine ni.timer;
  ni.ungranted := NI_DEPTH;
  ni.granted_this_cycle := false;
  ni_credits := 0;
  undefine ni_buffer;
  ni_count := 0;
end;

procedure reseed();
begin
  for a: atom_t do
    network[a] := true;
  end;
  ni_markers_ahead := 0;
  lost_in_reset := false;
end;

procedure close_window();
begin
  if !line_low & ours.state = RUNNING & ni.state = RUNNING then
    undefine line_timer;
    undefine ours.timer;
    undefine ni.timer;
    ours.granted_this_cycle := false;
    ni.granted_this_cycle := false;
  end;
end;

function window_open(): boolean;
begin
  return line_low | ours.state != RUNNING | ni.state != RUNNING;
end;

-- link transfers
procedure flit_to_ours(f: flit_t);
begin
  if ours.state = IN_RESET then
    assert line_low "flit sent into our end in reset after rst_n rose";
    lost_in_reset := true;
  else
    assert in_count < IN_DEPTH "flit into a full receive buffer";
    in_buffer[in_count] := f;
    in_count := in_count + 1;
  end;
end;

procedure flit_to_ni(f: flit_t);
begin
  if ni.state = IN_RESET then
    assert line_low "flit sent into the NI in reset after rst_n rose";
    lost_in_reset := true;
  else
    assert ni_count < NI_DEPTH "flit into a full NI buffer";
    ni_buffer[ni_count] := f;
    ni_count := ni_count + 1;
  end;
end;

procedure credit_to_ni();
begin
  if ni.state = IN_RESET then
    assert line_low "credit pulse into the NI in reset after rst_n rose";
  else
    assert ni_credits < IN_DEPTH "credit beyond our buffer depth";
    ni_credits := ni_credits + 1;
  end;
end;

procedure credit_to_ours();
begin
  if ours.state = IN_RESET then
    assert line_low "credit pulse into our end in reset after rst_n rose";
  else
    assert out_credits < NI_DEPTH "credit beyond the NI buffer depth";
    out_credits := out_credits + 1;
  end;
end;

procedure pop_in_buffer();
begin
  for i: in_index_t do
    if i + 1 < in_count then
      in_buffer[i] := in_buffer[i + 1];
    end;
  end;
  in_count := in_count - 1;
  undefine in_buffer[in_count];
end;

startstate "power-on reset"
begin
  line_low := true;
  line_timer := 0;
  resets_left := 1;
  clear_ours();
  clear_ni();
  reseed();
end;

-- reset line
rule "rst_n falls"
  !line_low & resets_left > 0
==>
begin
  line_low := true;
  line_timer := 0;
  resets_left := 0;
end;

rule "no further reset"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "rst_n rises"
  line_low & line_timer >= RESET_MIN & ours.state = IN_RESET & ni.state = IN_RESET
==>
begin
  line_low := false;
  line_timer := 0;
end;

rule "our synchronised reset asserts"
  line_low & ours.state != IN_RESET
==>
begin
  clear_ours();
  lost_in_reset := true;
  if ni.state = IN_RESET then reseed(); end;
end;

rule "NI synchronised reset asserts"
  line_low & ni.state != IN_RESET
==>
begin
  clear_ni();
  lost_in_reset := true;
  if ours.state = IN_RESET then reseed(); end;
end;

rule "our synchronised reset releases"
  !line_low & ours.state = IN_RESET
==>
begin
  ours.state := WAITING;
  ours.timer := 0;
end;

rule "NI synchronised reset releases"
  !line_low & ni.state = IN_RESET
==>
begin
  ni.state := WAITING;
  ni.timer := 0;
end;

-- A receiver grants one credit per cycle as soon as its wait is over, the
-- earliest and so the worst case against the sender's late release.
rule "our initial credit"
  ours.state = WAITING & ours.timer = SWEEP & !ours.granted_this_cycle
==>
begin
  credit_to_ni();
  ours.ungranted := ours.ungranted - 1;
  ours.granted_this_cycle := true;
  if ours.ungranted = 0 then
    ours.state := RUNNING;
    close_window();
  end;
end;

rule "NI initial credit"
  ni.state = WAITING & ni.timer = NI_GRANT_DELAY & !ni.granted_this_cycle
==>
begin
  credit_to_ours();
  ni.ungranted := ni.ungranted - 1;
  ni.granted_this_cycle := true;
  if ni.ungranted = 0 then
    ni.state := RUNNING;
    close_window();
  end;
end;

-- Clock edges are only counted while a reset is in progress. Every deadline
-- (synchroniser skew, a due credit grant) must be met before the edge.
rule "clock edge"
  window_open()
  & !(line_low & line_timer >= SKEW & (ours.state != IN_RESET | ni.state != IN_RESET))
  & !(!line_low & line_timer >= SKEW & (ours.state = IN_RESET | ni.state = IN_RESET))
  & !(ours.state = WAITING & ours.timer = SWEEP & !ours.granted_this_cycle)
  & !(ni.state = WAITING & ni.timer = NI_GRANT_DELAY & !ni.granted_this_cycle)
==>
begin
  if line_timer < RESET_MIN then line_timer := line_timer + 1; end;
  if ours.state = WAITING then
    if ours.timer < SWEEP then ours.timer := ours.timer + 1; end;
    ours.granted_this_cycle := false;
  end;
  if ni.state = WAITING then
    if ni.timer < NI_GRANT_DELAY then ni.timer := ni.timer + 1; end;
    ni.granted_this_cycle := false;
  end;
end;

-- host and sequencer
rule "start run"
  ours.state = RUNNING & sequencer = STOPPED
==>
begin
  sequencer := PASSES;
end;

rule "stop run"
  sequencer = PASSES
==>
begin
  sequencer := STOPPED;
end;

rule "load"
  ours.state = RUNNING & sequencer = STOPPED
==>
begin
  sequencer := LOADING;
end;

rule "unload"
  ours.state = RUNNING & sequencer = STOPPED
==>
begin
  sequencer := UNLOADING;
  out_phase := OUT_SCAN;
  out_pointer := 0;
end;

ruleset chosen: subset_t do
  rule "pass B marks leavers and releases migration"
    sequencer = PASSES
    & forall s: slot_t do !chosen_bit(chosen, s) | !free[s] end
  ==>
  begin
    for s: slot_t do
      leave[s] := chosen_bit(chosen, s);
    end;
    sequencer := RELEASED;
    out_phase := OUT_SCAN;
    out_pointer := 0;
  end;
end;

rule "tlast"
  sequencer = RELEASED & out_phase = OUT_DONE & in_marker_taken
==>
begin
  assert !leavers_left() "tlast with a leaver still in the cell";
  sequencer := PASSES;
  out_phase := OUT_IDLE;
  undefine out_pointer;
  in_marker_taken := false;
end;

rule "load ends"
  sequencer = LOADING & in_marker_taken
==>
begin
  sequencer := STOPPED;
  in_marker_taken := false;
end;

rule "unload ends"
  sequencer = UNLOADING & out_phase = OUT_DONE
==>
begin
  sequencer := STOPPED;
  out_phase := OUT_IDLE;
  undefine out_pointer;
end;

-- migrate_out
ruleset s: slot_t do
  rule "migrate_out reads a slot"
    ours.state != IN_RESET & out_phase = OUT_SCAN & out_pointer <= s
    & ((sequencer = RELEASED & leave[s]) | (sequencer = UNLOADING & !free[s]))
    & forall t: slot_t do t >= s | t < out_pointer
        | !((sequencer = RELEASED & leave[t]) | (sequencer = UNLOADING & !free[t])) end
  ==>
  begin
    out_word := word[s];
    undefine word[s];
    free[s] := true;
    leave[s] := false;
    out_pointer := s + 1;
    out_phase := OUT_HOLD;
  end;
end;

rule "migrate_out finds no more slots"
  ours.state != IN_RESET & out_phase = OUT_SCAN
  & forall t: slot_t do t < out_pointer
      | !((sequencer = RELEASED & leave[t]) | (sequencer = UNLOADING & !free[t])) end
==>
begin
  out_phase := OUT_MARKER;
end;

rule "migrate_out sends an atom"
  ours.state != IN_RESET & out_phase = OUT_HOLD & out_credits > 0
==>
var f: flit_t;
begin
  f.kind := ATOM;
  f.atom := out_word;
  undefine out_word;
  out_credits := out_credits - 1;
  out_phase := OUT_SCAN;
  flit_to_ni(f);
end;

rule "migrate_out sends its marker"
  ours.state != IN_RESET & out_phase = OUT_MARKER & out_credits > 0
==>
var f: flit_t;
begin
  if sequencer = RELEASED then
    assert !leavers_left() "our marker ahead of a leaver";
  else
    assert forall t: slot_t do free[t] end "our marker ahead of an unloaded atom";
  end;
  undefine f;
  f.kind := MARKER;
  out_credits := out_credits - 1;
  out_phase := OUT_DONE;
  flit_to_ni(f);
end;

-- migrate_in
rule "migrate_in places an arrival"
  placing() & in_count > 0 & in_buffer[0].kind = ATOM & !cell_full()
==>
var bank: 0..1;
    slot: slot_t;
    found: boolean;
begin
  if free_in_bank(1) > free_in_bank(0) then bank := 1; else bank := 0; end;
  found := false;
  for s: slot_t do
    if !found & s % 2 = bank & free[s] then
      slot := s;
      found := true;
    end;
  end;
  assert free[slot] & !leave[slot] "arrival into an occupied or unread slot";
  word[slot] := in_buffer[0].atom;
  free[slot] := false;
  pop_in_buffer();
  credit_to_ni();
end;

rule "migrate_in takes the NI marker"
  placing() & in_count > 0 & in_buffer[0].kind = MARKER
==>
begin
  pop_in_buffer();
  in_marker_taken := true;
  if ni_markers_ahead > 0 then ni_markers_ahead := ni_markers_ahead - 1; end;
  credit_to_ni();
end;

rule "migrate_in finds the cell full"
  placing() & in_count > 0 & in_buffer[0].kind = ATOM & cell_full() & !overflow
==>
begin
  assert !leavers_left() "overflow raised while a leaver is still to be read";
  overflow := true;
end;

-- network interface
ruleset a: atom_t do
  rule "NI sends an arrival"
    ni.state != IN_RESET & ni_credits > 0 & network[a]
  ==>
  var f: flit_t;
  begin
    network[a] := false;
    f.kind := ATOM;
    f.atom := a;
    ni_credits := ni_credits - 1;
    flit_to_ours(f);
  end;
end;

rule "NI sends its marker"
  ni.state != IN_RESET & ni_credits > 0 & ni_markers_ahead = 0
==>
var f: flit_t;
begin
  undefine f;
  f.kind := MARKER;
  ni_credits := ni_credits - 1;
  ni_markers_ahead := 1;
  flit_to_ours(f);
end;

rule "NI forwards a received flit"
  ni.state != IN_RESET & ni_count > 0
==>
begin
  if ni_buffer[0].kind = ATOM then
    assert !network[ni_buffer[0].atom] "atom duplicated";
    network[ni_buffer[0].atom] := true;
  end;
  for i: ni_index_t do
    if i + 1 < ni_count then
      ni_buffer[i] := ni_buffer[i + 1];
    end;
  end;
  ni_count := ni_count - 1;
  undefine ni_buffer[ni_count];
  credit_to_ours();
end;

-- ownership
invariant "every atom in exactly one place"
  lost_in_reset | forall a: atom_t do copies(a) = 1 end;

invariant "a leaver is never free"
  forall s: slot_t do !(leave[s] & free[s]) end;

-- credits
invariant "mig_in credits balance"
  line_low | ours.state = IN_RESET | ni.state = IN_RESET
  | ni_credits + in_count + ours.ungranted = IN_DEPTH;

invariant "mig_out credits balance"
  line_low | ours.state = IN_RESET | ni.state = IN_RESET
  | out_credits + ni_count + ni.ungranted = NI_DEPTH;

invariant "overflow only when the cell is full"
  !overflow | cell_full() | ours.state = IN_RESET;

-- The only stop allowed is the full-cell overflow stop.
liveness "migration and commands finish"
  (!window_open() & (sequencer = STOPPED | sequencer = PASSES)) | overflow_stop();
