const
  PORTS: 2;
  SLOTS: 2;
  BEATS: 4;
  MAX_COUNT: 3;
  CONTRIBUTIONS: 6;

  -- record the distances between beats of one address and the drain
  -- waiting for L, and fail once all have occurred
  TRACE_DISTANCES: false;

type
  port_t: 0..PORTS-1;
  pick_t: 0..PORTS;
  slot_t: scalarset(SLOTS);
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  count_t: 0..MAX_COUNT;
  value_t: 0..MAX_COUNT+1;
  budget_t: 0..CONTRIBUTIONS;
  distance_t: 1..6;

  source_t: enum { FROM_SRAM, FROM_ZERO, FROM_W, FROM_HOLD };

  -- data is the number of contributions summed: the SRAM data in R, the
  -- sum from A1 on; seq counts the beats of the address so far
  stage_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    seq: value_t;
    source: source_t;
    data: value_t;
  end;

  phase_t: enum { FREE, OPEN, DRAIN };

  entry_t: record
    phase: phase_t;
    count: count_t;
    starts: count_t;
    ends: count_t;
    written: array[beat_t] of boolean;
    admitted: array[beat_t] of value_t;
  end;

  port_rec_t: record
    busy: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

var
  ports: array[port_t] of port_rec_t;
  budget: budget_t;
  table: array[slot_t] of entry_t;
  sram: array[slot_t] of array[beat_t] of value_t;

  r: stage_t;
  a1: stage_t;
  a2: stage_t;
  a3: stage_t;
  w: stage_t;
  hold: stage_t;

  draining: boolean;
  drain_slot: slot_t;
  drain_beat: beats_t;
  drain_data: stage_t;

  seen: array[distance_t] of boolean;
  seen_drain_wait: boolean;

function same(s: stage_t; slot: slot_t; beat: beat_t): boolean;
begin
  return s.valid & s.slot = slot & s.beat = beat;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function slot_busy(slot: slot_t): boolean;
begin
  return r.valid & r.slot = slot | a1.valid & a1.slot = slot | a2.valid & a2.slot = slot
    | a3.valid & a3.slot = slot | w.valid & w.slot = slot;
end;

-- the head of port p: the next beat of its contribution, or beat 0 of a
-- new contribution to slot start (new_count only when the slot is free)
function head_ok(p: port_t; start: slot_t; new_count: count_t): boolean;
begin
  if ports[p].busy then
    return new_count = 1;
  endif;
  if budget = 0 then
    return false;
  endif;
  if table[start].phase = FREE then
    return true;
  endif;
  return table[start].phase = OPEN & table[start].starts < table[start].count & new_count = 1;
end;

-- a head whose sum is still in R, A1 or A2 is not admissible
function admissible(p: port_t; start: slot_t; new_count: count_t): boolean;
var slot: slot_t;
    beat: beat_t;
begin
  if !head_ok(p, start, new_count) then
    return false;
  endif;
  if ports[p].busy then
    slot := ports[p].slot;
    beat := ports[p].beat;
  else
    slot := start;
    beat := 0;
  endif;
  return !(same(r, slot, beat) | same(a1, slot, beat) | same(a2, slot, beat));
end;

ruleset pick: pick_t; start: slot_t; new_count: 1..MAX_COUNT; drain_go: boolean do
  rule "clock edge"
    pick = PORTS & new_count = 1 | pick < PORTS & admissible(pick, start, new_count)
  ==>
  var slot: slot_t;
      beat: beat_t;
      source: source_t;
      operand: value_t;
      next_r: stage_t;
      next_a1: stage_t;
      drain_reads: boolean;
  begin
    -- stalls seen at the port heads
    if TRACE_DISTANCES then
      for p: port_t do
        if ports[p].busy then
          if same(r, ports[p].slot, ports[p].beat) then seen[1] := true; endif;
          if same(a1, ports[p].slot, ports[p].beat) then seen[2] := true; endif;
          if same(a2, ports[p].slot, ports[p].beat) then seen[3] := true; endif;
        endif;
      endfor;
    endif;

    -- L: pick, compare, choose the operand source
    clear_stage(next_r);
    if pick < PORTS then
      if ports[pick].busy then
        slot := ports[pick].slot;
        beat := ports[pick].beat;
      else
        slot := start;
        beat := 0;
      endif;

      if same(a3, slot, beat) then
        source := FROM_W;
        if TRACE_DISTANCES then seen[4] := true; endif;
      elsif same(w, slot, beat) then
        source := FROM_HOLD;
        if TRACE_DISTANCES then seen[5] := true; endif;
      elsif table[slot].phase = OPEN & table[slot].written[beat] then
        source := FROM_SRAM;
        if TRACE_DISTANCES & same(hold, slot, beat) then seen[6] := true; endif;
      else
        source := FROM_ZERO;
      endif;

      -- table and port
      if !ports[pick].busy & table[slot].phase = FREE then
        table[slot].phase := OPEN;
        table[slot].count := new_count;
        table[slot].starts := 0;
        table[slot].ends := 0;
        for b: beat_t do
          table[slot].written[b] := false;
          table[slot].admitted[b] := 0;
        endfor;
      endif;
      if beat = 0 then
        table[slot].starts := table[slot].starts + 1;
        budget := budget - 1;
      endif;
      table[slot].admitted[beat] := table[slot].admitted[beat] + 1;
      if beat = BEATS - 1 then
        table[slot].ends := table[slot].ends + 1;
        undefine ports[pick];
        ports[pick].busy := false;
      else
        ports[pick].busy := true;
        ports[pick].slot := slot;
        ports[pick].beat := beat + 1;
      endif;

      -- SRAM read issued at this edge; a write of the same address at the
      -- same edge makes the read data X
      next_r.valid := true;
      next_r.slot := slot;
      next_r.beat := beat;
      next_r.seq := table[slot].admitted[beat];
      next_r.source := source;
      if source = FROM_SRAM & !same(w, slot, beat) then
        next_r.data := sram[slot][beat];
      endif;
    endif;

    -- R: select the operand, the adders take it
    clear_stage(next_a1);
    if r.valid then
      switch r.source
        case FROM_SRAM:
          operand := r.data;
        case FROM_ZERO:
          operand := 0;
        case FROM_W:
          assert same(w, r.slot, r.beat) "forward from W finds another address";
          operand := w.data;
        case FROM_HOLD:
          assert same(hold, r.slot, r.beat) "forward from the hold finds another address";
          operand := hold.data;
      endswitch;
      next_a1 := r;
      undefine next_a1.source;
      next_a1.data := operand + 1;
    endif;

    -- drain: reads through the pair's read port when L leaves the pair free
    drain_reads := false;
    if drain_data.valid then
      assert drain_data.data = table[drain_slot].count "drained sum differs from its contributions";
      if drain_data.beat = BEATS - 1 then
        undefine table[drain_slot];
        table[drain_slot].phase := FREE;
        undefine sram[drain_slot];
        draining := false;
        undefine drain_slot;
        undefine drain_beat;
      endif;
      clear_stage(drain_data);
    endif;
    if draining & drain_go & drain_beat < BEATS then
      if pick < PORTS & beat % 2 = drain_beat % 2 then
        if TRACE_DISTANCES then seen_drain_wait := true; endif;
      else
        drain_reads := true;
        drain_data.valid := true;
        drain_data.slot := drain_slot;
        drain_data.beat := drain_beat;
        if !table[drain_slot].written[drain_beat] then
          drain_data.data := 0;
        elsif !same(w, drain_slot, drain_beat) then
          drain_data.data := sram[drain_slot][drain_beat];
        endif;
        drain_beat := drain_beat + 1;
      endif;
    endif;

    -- W: write the sum
    if w.valid then
      assert w.data = w.seq "sum written differs from the beats admitted";
      sram[w.slot][w.beat] := w.data;
      table[w.slot].written[w.beat] := true;
    endif;

    hold := w;
    w := a3;
    a3 := a2;
    a2 := a1;
    a1 := next_a1;
    r := next_r;

    -- an instance finishes once its last admitted beat is written
    for s: slot_t do
      if table[s].phase = OPEN & table[s].ends = table[s].count & !slot_busy(s) then
        table[s].phase := DRAIN;
      endif;
    endfor;
  endrule;
endruleset;

ruleset s: slot_t do
  rule "drain takes a finished row"
    !draining & table[s].phase = DRAIN
  ==>
  begin
    draining := true;
    drain_slot := s;
    drain_beat := 0;
  endrule;
endruleset;

startstate
begin
  for p: port_t do
    undefine ports[p];
    ports[p].busy := false;
  endfor;
  budget := CONTRIBUTIONS;
  for s: slot_t do
    undefine table[s];
    table[s].phase := FREE;
    undefine sram[s];
  endfor;
  clear_stage(r);
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(a3);
  clear_stage(w);
  clear_stage(hold);
  draining := false;
  undefine drain_slot;
  undefine drain_beat;
  clear_stage(drain_data);
  for d: distance_t do
    seen[d] := false;
  endfor;
  seen_drain_wait := false;
endstartstate;

invariant "every distance and a drain wait occurred"
  TRACE_DISTANCES -> !((forall d: distance_t do seen[d] endforall) & seen_drain_wait);
