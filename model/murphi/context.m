-- grinnell-qrd context jobs

-- One context is followed through the buffers, the scheduler, an engine and
-- the readout. The other contexts are lumped into traffic that can hold the
-- engine, the readout and the weight buffer at any time and keeps the
-- draining buffer from being read out. Contexts are interchangeable, so what
-- holds for this one holds for each.
const
  ENGINES: 1;
  OPEN_LIMIT: 12;
  K_RESET: 4;
  K_OTHER: 5;

  -- Rule switches. The values here are the specification's rules; the
  -- Makefile's negative target flips them one at a time.
  CLOSE_ON_EARLIER_TYPE: 1;
  SWAP_WHEN_READ_OUT: 1;
  RESET_INIT_FIRST: 1;
  CONFIGURE_IN_ORDER: 1;
  CREDIT_CHECK: 1;
  TAKEN_AT_DONE: 0;
  UPDATE_WAITS_FOR_DONE: 1;
  SOLVE_WAITS_FOR_DONE: 1;
  SOLVE_RELEASE_AT_START: 0;
  DONE_AT_LAST_READ: 0;
  DONE_AT_LAST_WRITE: 1;
  INIT_SETS_READY: 1;

  -- stimulus switch: 0 leaves solve packets out of the stream
  SEND_SOLVES: 1;

type
  engine_t: scalarset(ENGINES);
  k_t: K_RESET..K_OTHER;
  open_t: 0..OPEN_LIMIT;
  job_kind_t: enum { INIT, CONFIGURE, SNAPSHOT, SOLVE };
  engine_kind_t: enum { INIT_JOB, UPDATE_JOB };
  owner_t: enum { OWN, OTHER };

  -- Reference fields of a job: ahead counts the context's jobs to be
  -- applied before it, writers the inits and updates to complete before it
  -- may read, and overtaken marks a solve that a later writer got past.
  job_t: record
    valid: boolean;
    k: k_t;
    expect_k: k_t;
    ahead: open_t;
    writers: open_t;
    overtaken: boolean;
  end;

  slot_t: array[job_kind_t] of job_t;

  engine_job_t: record
    valid: boolean;
    owner: owner_t;
    kind: engine_kind_t;
    k: k_t;
    expect_k: k_t;
    writers: open_t;
  end;

  solve_t: record
    valid: boolean;
    owner: owner_t;
  end;

var
  -- ingest
  closed: boolean;
  filling: slot_t;
  draining: slot_t;
  holding: boolean;
  held: slot_t;

  -- scheduler table of the context
  busy: boolean;
  ready: boolean;
  table_k: k_t;
  pending_init: job_t;
  credit: array[engine_t] of boolean;

  -- other contexts
  other_pending: boolean;
  other_filling: boolean;
  other_draining: boolean;
  other_held: boolean;

  -- engine: shadow set, slot issuing reads, and the writes still in flight
  shadow: array[engine_t] of engine_job_t;
  reading: array[engine_t] of engine_job_t;
  writing: array[engine_t] of engine_job_t;

  -- readout and a weight buffer of one solve
  readout: solve_t;
  weights: solve_t;

  -- reference
  jobs_open: open_t;
  writers_open: open_t;
  arrived_k: k_t;
  defined: boolean;

-- Idle records

procedure clear_job(var j: job_t);
begin
  undefine j;
  j.valid := false;
end;

procedure clear_engine_job(var j: engine_job_t);
begin
  undefine j;
  j.valid := false;
end;

procedure clear_solve(var s: solve_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_slot(var s: slot_t);
begin
  for t: job_kind_t do
    clear_job(s[t]);
  endfor;
end;

-- Type order within a slot

function rank(t: job_kind_t): 0..3;
begin
  switch t
    case INIT: return 0;
    case CONFIGURE: return 1;
    case SNAPSHOT: return 2;
  else
    return 3;
  endswitch;
end;

function writes_factor(t: job_kind_t): boolean;
begin
  return t = INIT | t = SNAPSHOT;
end;

function slot_empty(s: slot_t): boolean;
begin
  return forall t: job_kind_t do !s[t].valid end;
end;

-- Whether t is the next job of the context in the draining buffer
function is_next(t: job_kind_t): boolean;
begin
  if pending_init.valid & RESET_INIT_FIRST = 1 then
    return false;
  endif;
  if !draining[t].valid then
    return false;
  endif;
  return forall u: job_kind_t do rank(u) < rank(t) -> !draining[u].valid end;
end;

-- Reference bookkeeping

procedure arrive(var j: job_t; t: job_kind_t);
begin
  j.valid := true;
  j.ahead := jobs_open;
  jobs_open := jobs_open + 1;
  if writes_factor(t) then
    writers_open := writers_open + 1;
    j.writers := writers_open;
  elsif t = SOLVE then
    j.writers := writers_open;
    j.overtaken := false;
  endif;
  if t = SNAPSHOT then
    j.expect_k := arrived_k;
  endif;
end;

procedure step_ahead(var j: job_t);
begin
  if j.valid then
    j.ahead := j.ahead - 1;
  endif;
end;

-- Apply a job already taken out of its slot. It must be the oldest open job.
procedure apply(ahead: open_t);
begin
  assert ahead = 0 "job applied out of arrival order";
  jobs_open := jobs_open - 1;
  step_ahead(pending_init);
  for t: job_kind_t do
    step_ahead(filling[t]);
    step_ahead(draining[t]);
    step_ahead(held[t]);
  endfor;
end;

procedure step_writers(var j: job_t; t: job_kind_t);
begin
  if j.valid & (writes_factor(t) | t = SOLVE) then
    if j.writers = 0 then
      j.overtaken := true;
    else
      j.writers := j.writers - 1;
    endif;
  endif;
end;

procedure step_engine_writers(var j: engine_job_t);
begin
  if j.valid & j.owner = OWN & j.writers > 0 then
    j.writers := j.writers - 1;
  endif;
end;

-- The last write of an init or update has landed
procedure complete();
begin
  writers_open := writers_open - 1;
  defined := true;
  step_writers(pending_init, INIT);
  for t: job_kind_t do
    step_writers(filling[t], t);
    step_writers(draining[t], t);
    step_writers(held[t], t);
  endfor;
  for e: engine_t do
    step_engine_writers(shadow[e]);
    step_engine_writers(reading[e]);
    step_engine_writers(writing[e]);
  endfor;
end;

startstate
begin
  closed := false;
  clear_slot(filling);
  clear_slot(draining);
  holding := false;
  clear_slot(held);
  busy := false;
  ready := false;
  table_k := K_RESET;
  jobs_open := 0;
  writers_open := 0;
  arrived_k := K_RESET;
  defined := false;
  clear_job(pending_init);
  arrive(pending_init, INIT);
  other_pending := true;
  other_filling := false;
  other_draining := false;
  other_held := false;
  for e: engine_t do
    credit[e] := true;
    clear_engine_job(shadow[e]);
    clear_engine_job(reading[e]);
    clear_engine_job(writing[e]);
  endfor;
  clear_solve(readout);
  clear_solve(weights);
end;

-- Ingest: a packet of the context goes into its filling slot or closes the frame

procedure accept(t: job_kind_t; k: k_t; with_init: boolean);
var
  closes: boolean;
begin
  closes := false;
  for u: job_kind_t do
    if filling[u].valid then
      if u = t | (rank(u) > rank(t) & CLOSE_ON_EARLIER_TYPE = 1) then
        closes := true;
      endif;
    endif;
  endfor;
  if closes then
    closed := true;
    holding := true;
    if with_init then
      arrive(held[INIT], INIT);
    endif;
    arrive(held[t], t);
    if t = CONFIGURE then
      held[t].k := k;
      arrived_k := k;
    endif;
  else
    if with_init then
      arrive(filling[INIT], INIT);
    endif;
    arrive(filling[t], t);
    if t = CONFIGURE then
      filling[t].k := k;
      arrived_k := k;
      if CONFIGURE_IN_ORDER = 0 then
        table_k := k;
      endif;
    endif;
  endif;
end;

rule "snapshot packet"
  !closed
==>
begin
  accept(SNAPSHOT, K_RESET, false);
end;

rule "solve packet"
  !closed & SEND_SOLVES = 1
==>
begin
  accept(SOLVE, K_RESET, false);
end;

-- A configure always changes k, because one that keeps it shows nothing.
ruleset with_init: boolean do
  rule "configure packet"
    !closed
  ==>
  begin
    accept(CONFIGURE, K_RESET + K_OTHER - arrived_k, with_init);
  end;
end;

rule "end of frame packet"
  !closed
==>
begin
  closed := true;
end;

-- Ingest: packets of other contexts

rule "other packet"
  !closed
==>
begin
  other_filling := true;
end;

rule "other packet closes the frame"
  !closed
==>
begin
  closed := true;
  other_held := true;
end;

-- Ingest: swap once the draining buffer is read out, then take the held packet

rule "buffer swap"
  closed
  & (SWAP_WHEN_READ_OUT = 0 | (slot_empty(draining) & !other_draining))
==>
begin
  draining := filling;
  clear_slot(filling);
  other_draining := other_filling;
  other_filling := other_held;
  other_held := false;
  if holding then
    filling := held;
    holding := false;
    clear_slot(held);
  endif;
  closed := false;
end;

-- Scheduler: dispatch over the bus into a shadow set

procedure dispatch(e: engine_t; owner: owner_t; kind: engine_kind_t; j: job_t);
begin
  assert !shadow[e].valid "dispatch into a full shadow set";
  credit[e] := false;
  shadow[e].valid := true;
  shadow[e].owner := owner;
  shadow[e].kind := kind;
  if owner = OWN then
    busy := true;
    shadow[e].k := table_k;
    shadow[e].writers := j.writers;
    if kind = UPDATE_JOB then
      shadow[e].expect_k := j.expect_k;
    endif;
  endif;
end;

ruleset e: engine_t do
  rule "dispatch reset init"
    pending_init.valid & !busy & (credit[e] | CREDIT_CHECK = 0)
  ==>
  var
    j: job_t;
  begin
    j := pending_init;
    clear_job(pending_init);
    apply(j.ahead);
    dispatch(e, OWN, INIT_JOB, j);
  end;

  rule "dispatch init"
    is_next(INIT) & !busy & (credit[e] | CREDIT_CHECK = 0)
  ==>
  var
    j: job_t;
  begin
    j := draining[INIT];
    clear_job(draining[INIT]);
    apply(j.ahead);
    dispatch(e, OWN, INIT_JOB, j);
  end;

  rule "dispatch snapshot"
    is_next(SNAPSHOT) & ready
    & (!busy | UPDATE_WAITS_FOR_DONE = 0)
    & (credit[e] | CREDIT_CHECK = 0)
  ==>
  var
    j: job_t;
  begin
    j := draining[SNAPSHOT];
    clear_job(draining[SNAPSHOT]);
    apply(j.ahead);
    dispatch(e, OWN, UPDATE_JOB, j);
  end;
end;

-- The other contexts' jobs, the last one of the draining buffer or not
ruleset e: engine_t; last: boolean do
  rule "dispatch other job"
    (other_pending | other_draining) & credit[e]
  ==>
  var
    j: job_t;
  begin
    clear_job(j);
    dispatch(e, OTHER, UPDATE_JOB, j);
    if last then
      if other_pending then
        other_pending := false;
      else
        other_draining := false;
      endif;
    endif;
  end;
end;

rule "apply configure"
  is_next(CONFIGURE)
==>
var
  j: job_t;
begin
  j := draining[CONFIGURE];
  clear_job(draining[CONFIGURE]);
  apply(j.ahead);
  table_k := j.k;
end;

rule "start solve"
  is_next(SOLVE) & ready & (!busy | SOLVE_WAITS_FOR_DONE = 0) & !readout.valid
==>
var
  j: job_t;
begin
  j := draining[SOLVE];
  clear_job(draining[SOLVE]);
  apply(j.ahead);
  assert defined & j.writers = 0 & !j.overtaken "solve reads other than exactly the updates that arrived before it";
  busy := SOLVE_RELEASE_AT_START = 0;
  readout.valid := true;
  readout.owner := OWN;
end;

ruleset last: boolean do
  rule "start other solve"
    other_draining & !readout.valid
  ==>
  begin
    readout.valid := true;
    readout.owner := OTHER;
    if last then
      other_draining := false;
    endif;
  end;
end;

-- Engines

ruleset e: engine_t do
  rule "shadow to slot, disp_taken"
    shadow[e].valid & !reading[e].valid
  ==>
  begin
    assert !credit[e] "disp_taken without a dispatch";
    credit[e] := true;
    reading[e] := shadow[e];
    clear_engine_job(shadow[e]);
    if reading[e].owner = OWN & reading[e].kind = UPDATE_JOB then
      assert defined & reading[e].writers = 1 "update reads a factor other than the previous job's";
      assert reading[e].k = reading[e].expect_k "update runs with a k other than its configure's";
    endif;
  end;

  -- The slot takes its next job while this one's writes are in flight.
  -- Other contexts' jobs end at their last read.
  rule "last read"
    reading[e].valid & (!writing[e].valid | reading[e].owner = OTHER)
  ==>
  begin
    if reading[e].owner = OWN then
      writing[e] := reading[e];
      if DONE_AT_LAST_READ = 1 then
        assert busy "done_valid for a context that is not busy";
        busy := false;
        if writing[e].kind = INIT_JOB & INIT_SETS_READY = 1 then
          ready := true;
        endif;
      endif;
    endif;
    clear_engine_job(reading[e]);
  end;

  rule "last write, done_valid"
    writing[e].valid
  ==>
  var
    kind: engine_kind_t;
  begin
    kind := writing[e].kind;
    clear_engine_job(writing[e]);
    if TAKEN_AT_DONE = 1 then
      assert !credit[e] "disp_taken without a dispatch";
      credit[e] := true;
    endif;
    complete();
    if DONE_AT_LAST_WRITE = 1 then
      assert busy "done_valid for a context that is not busy";
      busy := false;
      if kind = INIT_JOB & INIT_SETS_READY = 1 then
        ready := true;
      endif;
    endif;
  end;
end;

-- Readout and weight stream

rule "solve last read"
  readout.valid & !weights.valid
==>
begin
  if readout.owner = OWN then
    assert busy "solve release for a context that is not busy";
    busy := false;
  endif;
  weights := readout;
  clear_solve(readout);
end;

rule "weight packet taken"
  weights.valid
==>
begin
  clear_solve(weights);
end;

-- Ownership

function holders(): 0..3*ENGINES+1;
var
  n: 0..3*ENGINES+1;
begin
  n := 0;
  for e: engine_t do
    if shadow[e].valid & shadow[e].owner = OWN then
      n := n + 1;
    endif;
    if reading[e].valid & reading[e].owner = OWN then
      n := n + 1;
    endif;
    if writing[e].valid & DONE_AT_LAST_READ = 0 then
      n := n + 1;
    endif;
  endfor;
  if readout.valid & readout.owner = OWN then
    n := n + 1;
  endif;
  return n;
end;

invariant "context in at most one engine or the readout"
  holders() <= 1;

-- Progress: a closed frame always drains and swaps, and every job of the
-- context can be applied and finished

liveness "frame close resolved"
  !closed;

liveness "context jobs finished"
  jobs_open = 0 & !busy;
