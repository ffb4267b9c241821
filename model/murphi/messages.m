const
  PORTS: 2;
  ROWS: 3;
  STEPS: 2;
  BEATS: 2;
  ENTRIES: 2;
  RESERVE: 0;
  WINDOW: ENTRIES - RESERVE;

  -- SENDER_ORDER makes every sender follow the agreed order of each step.
  -- WINDOW_SCOPE says which rows not yet broadcast count against the window
  -- (0: no window, 1: rows of the same step, 2: rows of this and earlier steps)
  SENDER_ORDER: true;
  WINDOW_SCOPE: 2;

  -- sender pacing (0: a row's step t+2 waits for its step t broadcast,
  -- 1: a row's instance waits for the broadcast of the row's previous
  -- instance, unless that was of the step before and the sender contributed)
  PACING: 1;

  -- require a row's reads and broadcasts in step order
  STEP_ORDER: true;

  QUEUE_DEPTH: 2;
  PARKING: 2;

  -- 4^(ROWS*STEPS) contributor sets and ROWS! orders of the later steps
  PLANS: 4096;
  ORDERS: 6;

type
  port_t: 0..PORTS-1;
  row_t: 0..ROWS-1;
  row_or_none_t: -1..ROWS-1;
  step_t: 0..STEPS-1;
  sender_step_t: 0..STEPS;
  beat_t: 0..BEATS-1;
  count_t: 0..PORTS;
  entry_t: scalarset(ENTRIES);
  entries_t: 0..ENTRIES;
  park_t: 0..PARKING-1;
  parks_t: 0..PARKING;
  instances_t: 0..ROWS*STEPS;

  -- the step stands in for the parity bit; the bank looks only at step % 2
  flit_t: record
    row: row_t;
    step: step_t;
    beat: beat_t;
    count: count_t;
  end;

  queue_t: record
    used: 0..QUEUE_DEPTH;
    flit: array[0..QUEUE_DEPTH-1] of flit_t;
  end;

  sender_t: record
    step: sender_step_t;
    sent: array[row_t] of boolean;
    busy: boolean;
    row: row_t;
    beat: beat_t;
    credits: 0..QUEUE_DEPTH;
  end;

  phase_t: enum { FREE, OPEN, DRAIN, UPDATE };

  entry_rec_t: record
    phase: phase_t;
    row: row_t;
    parity: 0..1;
    step: step_t;
    count: count_t;
    starts: count_t;
    ends: count_t;
    written: array[beat_t] of boolean;
  end;

  -- abstract sum: the instance of its first beat and how often each
  -- sender's beat was added
  word_t: record
    row: row_t;
    step: step_t;
    mixed: boolean;
    summed: array[port_t] of 0..2;
  end;

  park_rec_t: record
    entry: entry_t;
    row: row_t;
    step: step_t;
    written: boolean;
    broadcast: boolean;
    done: boolean;
  end;

var
  plan: array[step_t] of array[row_t] of array[port_t] of boolean;
  count: array[step_t] of array[row_t] of count_t;
  order: array[step_t] of array[row_t] of row_t;

  senders: array[port_t] of sender_t;
  queues: array[port_t] of queue_t;

  table: array[entry_t] of entry_rec_t;
  sram: array[entry_t] of array[beat_t] of word_t;
  finished: array[0..ENTRIES-1] of entry_t;
  finished_used: entries_t;

  park: array[park_t] of park_rec_t;
  park_used: parks_t;
  done_busy: boolean;
  done_slot: entry_t;

  taken: array[step_t] of array[row_t] of boolean;
  written: array[step_t] of array[row_t] of boolean;
  broadcast: array[step_t] of array[row_t] of boolean;

-- plan

function count_of(t: step_t; r: row_t): count_t;
begin
  return count[t][r];
end;

function position(t: step_t; r: row_t): row_t;
var k0: row_t;
begin
  k0 := 0;
  for k: row_t do
    if order[t][k] = r then
      k0 := k;
    endif;
  endfor;
  return k0;
end;

-- senders

function next_row(p: port_t): row_or_none_t;
var found: row_or_none_t;
    t: step_t;
begin
  found := -1;
  t := senders[p].step;
  for k: row_t do
    if found = -1 & plan[t][order[t][k]][p] & !senders[p].sent[order[t][k]] then
      found := order[t][k];
    endif;
  endfor;
  return found;
end;

-- sender pacing
function paced(p: port_t; t: step_t; r: row_t): boolean;
var previous: -1..STEPS-1;
begin
  if PACING = 0 then
    if t < 2 then
      return true;
    endif;
    if count_of(t - 2, r) = 0 then
      return true;
    endif;
    return broadcast[t - 2][r];
  endif;

  previous := -1;
  for t2: step_t do
    if t2 < t & count_of(t2, r) > 0 then
      previous := t2;
    endif;
  endfor;
  if previous = -1 then
    return true;
  endif;
  if broadcast[previous][r] then
    return true;
  endif;
  return previous = t - 1 & plan[previous][r][p];
end;

-- fewer than WINDOW rows not yet broadcast ahead of this one
function in_window(p: port_t; t: step_t; r: row_t): boolean;
var ahead: instances_t;
    r2: row_t;
begin
  if WINDOW_SCOPE = 0 then
    return true;
  endif;
  ahead := 0;
  for t2: step_t do
    for k: row_t do
      r2 := order[t2][k];
      if (t2 = t & k < position(t, r)) | (WINDOW_SCOPE = 2 & t2 < t) then
        if count_of(t2, r2) > 0 & !broadcast[t2][r2] then
          ahead := ahead + 1;
        endif;
      endif;
    endfor;
  endfor;
  return ahead < WINDOW;
end;

function may_start(p: port_t; r: row_t): boolean;
var t: step_t;
begin
  if senders[p].step = STEPS | senders[p].busy | senders[p].credits = 0 then
    return false;
  endif;
  t := senders[p].step;
  if !plan[t][r][p] | senders[p].sent[r] then
    return false;
  endif;
  if SENDER_ORDER & next_row(p) != r then
    return false;
  endif;
  return paced(p, t, r) & in_window(p, t, r);
end;

procedure advance(p: port_t);
begin
  while senders[p].step < STEPS & next_row(p) = -1 do
    senders[p].step := senders[p].step + 1;
    for r: row_t do
      senders[p].sent[r] := false;
    endfor;
  endwhile;
end;

procedure send(p: port_t; r: row_t; b: beat_t);
var f: flit_t;
begin
  f.row := r;
  f.step := senders[p].step;
  f.beat := b;
  f.count := count_of(senders[p].step, r);
  assert queues[p].used < QUEUE_DEPTH "beat sent without a credit";
  queues[p].flit[queues[p].used] := f;
  queues[p].used := queues[p].used + 1;
  senders[p].credits := senders[p].credits - 1;

  if b = BEATS - 1 then
    senders[p].sent[r] := true;
    senders[p].busy := false;
    undefine senders[p].row;
    undefine senders[p].beat;
    advance(p);
  else
    senders[p].busy := true;
    senders[p].row := r;
    senders[p].beat := b + 1;
  endif;
end;

ruleset p: port_t; r: row_t do
  rule "sender starts a contribution"
    may_start(p, r)
  ==>
  begin
    send(p, r, 0);
  endrule;
endruleset;

ruleset p: port_t do
  rule "sender sends the next beat"
    senders[p].busy & senders[p].credits > 0
  ==>
  begin
    send(p, senders[p].row, senders[p].beat);
  endrule;
endruleset;

-- bank

function row_present(r: row_t): boolean;
begin
  return exists e: entry_t do table[e].phase != FREE & table[e].row = r endexists;
end;

function free_entries(): entries_t;
var n: entries_t;
begin
  n := 0;
  for e: entry_t do
    if table[e].phase = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function head_matches(p: port_t; e: entry_t): boolean;
begin
  return table[e].phase = OPEN
    & table[e].row = queues[p].flit[0].row
    & table[e].parity = queues[p].flit[0].step % 2;
end;

procedure pop_queue(p: port_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queues[p].used then
      queues[p].flit[i] := queues[p].flit[i + 1];
    else
      undefine queues[p].flit[i];
    endif;
  endfor;
  queues[p].used := queues[p].used - 1;
  assert senders[p].credits < QUEUE_DEPTH "credit beyond the queue depth";
  senders[p].credits := senders[p].credits + 1;
end;

procedure accumulate(p: port_t; e: entry_t; f: flit_t);
begin
  if table[e].written[f.beat] then
    if sram[e][f.beat].row != f.row | sram[e][f.beat].step != f.step then
      sram[e][f.beat].mixed := true;
    endif;
    if sram[e][f.beat].summed[p] = 2 then
      sram[e][f.beat].mixed := true;
    else
      sram[e][f.beat].summed[p] := sram[e][f.beat].summed[p] + 1;
    endif;
  else
    sram[e][f.beat].row := f.row;
    sram[e][f.beat].step := f.step;
    sram[e][f.beat].mixed := false;
    for q: port_t do
      sram[e][f.beat].summed[q] := 0;
    endfor;
    sram[e][f.beat].summed[p] := 1;
    table[e].written[f.beat] := true;
  endif;

  if f.beat = BEATS - 1 then
    table[e].ends := table[e].ends + 1;
    if table[e].ends = table[e].count then
      table[e].phase := DRAIN;
      finished[finished_used] := e;
      finished_used := finished_used + 1;
    endif;
  endif;
end;

ruleset p: port_t; e: entry_t do
  rule "bank opens a row"
    queues[p].used > 0 & queues[p].flit[0].beat = 0
    & !row_present(queues[p].flit[0].row)
    & table[e].phase = FREE & free_entries() > RESERVE
  ==>
  var f: flit_t;
  begin
    f := queues[p].flit[0];
    table[e].phase := OPEN;
    table[e].row := f.row;
    table[e].parity := f.step % 2;
    table[e].step := f.step;
    table[e].count := f.count;
    table[e].starts := 1;
    table[e].ends := 0;
    for b: beat_t do
      table[e].written[b] := false;
    endfor;
    accumulate(p, e, f);
    pop_queue(p);
  endrule;

  rule "bank adds a beat to an open row"
    queues[p].used > 0 & head_matches(p, e)
    & (queues[p].flit[0].beat = 0 -> table[e].starts < table[e].count)
    & (queues[p].flit[0].beat != 0 -> table[e].starts > table[e].ends)
  ==>
  var f: flit_t;
  begin
    f := queues[p].flit[0];
    if f.count != table[e].count then
      error "contribution count differs from its row's";
    endif;
    if f.beat = 0 then
      table[e].starts := table[e].starts + 1;
    endif;
    accumulate(p, e, f);
    pop_queue(p);
  endrule;
endruleset;

ruleset p: port_t do
  rule "beat without an open contribution"
    queues[p].used > 0 & queues[p].flit[0].beat != 0
    & !(exists e: entry_t do head_matches(p, e) & table[e].starts > table[e].ends endexists)
  ==>
  begin
    error "bank got a beat for no open contribution";
  endrule;
endruleset;

-- engine

procedure retire();
begin
  for i: park_t do
    if i + 1 < park_used then
      park[i] := park[i + 1];
    else
      undefine park[i];
    endif;
  endfor;
  park_used := park_used - 1;
end;

rule "engine takes the offered row and pulls its beats"
  finished_used > 0 & park_used < PARKING
  & table[finished[0]].phase = DRAIN
==>
var e: entry_t;
    r: row_t;
    t: step_t;
begin
  e := finished[0];
  r := table[e].row;
  t := table[e].step;

  for b: beat_t do
    assert table[e].written[b] "drained beat was never written";
    assert sram[e][b].row = r & sram[e][b].step = t
      "drained beat holds another instance";
    assert !sram[e][b].mixed "drained beat mixes instances";
    for q: port_t do
      assert sram[e][b].summed[q] = (plan[t][r][q] ? 1 : 0)
        "drained beat lacks a contribution or holds one twice";
    endfor;
  endfor;

  table[e].phase := UPDATE;
  for k: 0..ENTRIES-1 do
    if k + 1 < finished_used then
      finished[k] := finished[k + 1];
    else
      undefine finished[k];
    endif;
  endfor;
  finished_used := finished_used - 1;

  park[park_used].entry := e;
  park[park_used].row := r;
  park[park_used].step := t;
  park[park_used].written := false;
  park[park_used].broadcast := false;
  park[park_used].done := false;
  park_used := park_used + 1;
  taken[t][r] := true;

  -- the state read is issued with the take
  for t2: step_t do
    assert (t2 != t & taken[t2][r]) -> written[t2][r]
      "read passes the write of the row's previous instance";
    if STEP_ORDER & t2 < t & count_of(t2, r) > 0 then
      assert written[t2][r] "read ahead of an earlier step's write";
    endif;
  endfor;
endrule;

rule "offered row not in drain"
  finished_used > 0 & table[finished[0]].phase != DRAIN
==>
begin
  error "bank offers a row that is not finished";
endrule;

ruleset i: park_t do
  rule "last write beat accepted at the pins"
    i < park_used & !park[i].written
    & forall j: park_t do j < i -> park[j].written endforall
  ==>
  begin
    written[park[i].step][park[i].row] := true;
    park[i].written := true;
    if park[i].done then
      retire();
    endif;
  endrule;

  rule "last broadcast flit leaves its pin register"
    i < park_used & !park[i].broadcast
    & forall j: park_t do j < i -> park[j].broadcast endforall
  ==>
  var r: row_t;
      t: step_t;
  begin
    r := park[i].row;
    t := park[i].step;
    for t2: step_t do
      assert (t2 != t & taken[t2][r]) -> broadcast[t2][r] "broadcasts of a row overlap";
      if STEP_ORDER & t2 < t & count_of(t2, r) > 0 then
        assert broadcast[t2][r] "broadcast ahead of an earlier step's";
      endif;
    endfor;
    broadcast[t][r] := true;
    park[i].broadcast := true;
  endrule;
endruleset;

rule "engine sends done"
  park_used > 0 & !park[0].done & park[0].written & park[0].broadcast & !done_busy
==>
begin
  done_busy := true;
  done_slot := park[0].entry;
  if park[0].written then
    retire();
  else
    park[0].done := true;
  endif;
endrule;

rule "done frees the entry"
  done_busy & table[done_slot].phase = UPDATE
==>
begin
  undefine table[done_slot];
  table[done_slot].phase := FREE;
  undefine sram[done_slot];
  done_busy := false;
  undefine done_slot;
endrule;

rule "done for an entry not in update"
  done_busy & table[done_slot].phase != UPDATE
==>
begin
  error "done for an entry that is not in update";
endrule;

-- end of the scripts

function complete(): boolean;
begin
  return (forall p: port_t do
            senders[p].step = STEPS & queues[p].used = 0
          endforall)
    & (forall e: entry_t do table[e].phase = FREE endforall)
    & park_used = 0 & !done_busy;
end;

rule "every instance complete"
  complete()
==>
begin
endrule;

-- start

function power4(k: instances_t): 0..PLANS;
var v: 0..PLANS;
begin
  v := 1;
  for i: instances_t do
    if i < k then
      v := v * 4;
    endif;
  endfor;
  return v;
end;

ruleset plan_code: 0..PLANS-1; order_code: 0..ORDERS-1 do
  startstate "plan"
  var digit: 0..3;
      rest: 0..ORDERS-1;
      used: array[row_t] of boolean;
      pick: 0..ROWS-1;
      n: 0..ROWS;
  begin
    for t: step_t do
      for r: row_t do
        digit := (plan_code / power4(t * ROWS + r)) % 4;
        count[t][r] := 0;
        for p: port_t do
          plan[t][r][p] := ((digit / (p = 0 ? 1 : 2)) % 2) = 1;
          if plan[t][r][p] then
            count[t][r] := count[t][r] + 1;
          endif;
        endfor;
      endfor;
    endfor;

    -- the first step keeps the row numbers as its order, later steps take
    -- permutation order_code
    for t: step_t do
      if t = 0 then
        for k: row_t do
          order[t][k] := k;
        endfor;
      else
        rest := order_code;
        for r: row_t do
          used[r] := false;
        endfor;
        for k: row_t do
          pick := rest % (ROWS - k);
          rest := rest / (ROWS - k);
          n := 0;
          for r: row_t do
            if !used[r] then
              if n = pick then
                order[t][k] := r;
                used[r] := true;
              endif;
              n := n + 1;
            endif;
          endfor;
        endfor;
      endif;
    endfor;

    for p: port_t do
      senders[p].step := 0;
      for r: row_t do
        senders[p].sent[r] := false;
      endfor;
      senders[p].busy := false;
      undefine senders[p].row;
      undefine senders[p].beat;
      senders[p].credits := QUEUE_DEPTH;
      advance(p);
      queues[p].used := 0;
      undefine queues[p].flit;
    endfor;

    for e: entry_t do
      undefine table[e];
      table[e].phase := FREE;
      undefine sram[e];
    endfor;
    undefine finished;
    finished_used := 0;

    undefine park;
    park_used := 0;
    done_busy := false;
    undefine done_slot;

    for t: step_t do
      for r: row_t do
        taken[t][r] := false;
        written[t][r] := false;
        broadcast[t][r] := false;
      endfor;
    endfor;
  endstartstate;
endruleset;

-- the ports are alike, so a plan is checked only in the form whose first
-- single-sender instance is sent by port 0
function canonical(): boolean;
var decided: boolean;
    result: boolean;
begin
  decided := false;
  result := true;
  for t: step_t do
    for r: row_t do
      if !decided & count[t][r] = 1 then
        decided := true;
        result := plan[t][r][0];
      endif;
    endfor;
  endfor;
  return result;
end;

assume "plan in canonical form" canonical();

-- properties

invariant "one entry per row"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & table[e1].phase != FREE & table[e2].phase != FREE)
      -> table[e1].row != table[e2].row
  endforall endforall;

invariant "an entry's beats belong to its row"
  forall e: entry_t do forall b: beat_t do
    (table[e].phase != FREE & table[e].written[b])
      -> (sram[e][b].row = table[e].row & sram[e][b].step = table[e].step & !sram[e][b].mixed)
  endforall endforall;

-- the reserve is never used, because only a new row takes an entry
invariant "reserved entries stay free"
  free_entries() >= RESERVE;

invariant "contribution counts in range"
  forall e: entry_t do
    table[e].phase != FREE
      -> (table[e].ends <= table[e].starts & table[e].starts <= table[e].count)
  endforall;

invariant "credits conserved"
  forall p: port_t do
    senders[p].credits + queues[p].used = QUEUE_DEPTH
  endforall;

invariant "every instance written and broadcast at the end"
  complete() ->
    forall t: step_t do forall r: row_t do
      count_of(t, r) > 0 -> (written[t][r] & broadcast[t][r])
    endforall endforall;
