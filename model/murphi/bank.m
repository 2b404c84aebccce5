-- grinnell-qrd bank pipeline

-- Sizes are cut from the design's 4 engines, 4 banks and 44-word contexts to
-- 2 engines, 2 banks and a two-row factor of 5 words (d0 R01 z0 d1 z1). The
-- cycle offsets are the design's own: 20 is a multiple of the 2-cycle rotation
-- as it is of the 4-cycle one, so a write still falls in its reader's slot.
const
  ENGINES: 2;
  BANKS: 2;
  CONTEXTS: 2;
  SLOTS: 2;
  WORDS: 5;
  SOLVE_WORDS: 3;
  READ_LATENCY: 6;
  WRITE_OFFSET: 20;
  REACTION: 4;
  BUBBLES: 2;
  STALL_LIMIT: 40;

  -- 1 places every context in bank 0 (design contexts 0 and 4), 0 spreads them
  SHARED_BANK: 1;

  -- Rule switches. The values here are the specification's rules; the
  -- Makefile's negative target flips them one at a time.
  STEAL_AHEAD: 2;
  SLOT_LEAD: 1;
  INIT_HOLDS_BANK: 1;
  DONE_LEAD: 0;
  INIT_DONE: 1;
  READOUT_RETURN_REGISTER: 1;
  CLAIM_CHECKS_BUSY: 1;
  CLAIM_CHECKS_READY: 1;

  -- stimulus switch: 1 starts from factors that an init has already written
  START_READY: 0;

type
  engine_t: 0..ENGINES-1;
  requester_t: 0..ENGINES;
  bank_t: 0..BANKS-1;
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..WORDS;
  solve_count_t: 0..SOLVE_WORDS;
  address_t: 0..WORDS*CONTEXTS-1;
  age_t: 0..READ_LATENCY;
  hold_t: 0..REACTION;
  bubble_t: 0..BUBBLES;
  stall_t: 0..STALL_LIMIT;
  kind_t: enum { INIT, UPDATE };

  -- Data are labelled relative to their context: COMPLETED by its last
  -- completed job, PENDING by the job in progress, STALE by any earlier one.
  -- Never-written words stay undefined.
  value_t: enum { COMPLETED, PENDING, STALE };

  job_t: record
    valid: boolean;
    context: context_t;
    kind: kind_t;
    next: count_t;
  end;

  read_t: record
    valid: boolean;
    requester: requester_t;
    bank: bank_t;
    address: address_t;
    context: context_t;
    last: boolean;
    data: value_t;
    age: age_t;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    address: address_t;
    context: context_t;
    data: value_t;
    last: boolean;
  end;

  plan_t: record
    valid: boolean;
    bank: bank_t;
    address: address_t;
    context: context_t;
    last: boolean;
  end;

  readout_t: record
    active: boolean;
    context: context_t;
    next: solve_count_t;
    bubbles: bubble_t;
  end;

var
  cycle: bank_t;

  -- top level
  busy: array[context_t] of boolean;
  ready: array[context_t] of boolean;
  hold: array[context_t] of hold_t;
  stall: array[context_t] of stall_t;
  readout: readout_t;
  plan: array[0..STEAL_AHEAD-1] of plan_t;

  -- engines
  shadow: array[engine_t] of array[bank_t] of job_t;
  slot: array[engine_t] of array[slot_t] of job_t;
  delay: array[engine_t] of array[0..WRITE_OFFSET-1] of write_t;

  -- read pipeline, one register per stage
  rd_pins: array[requester_t] of read_t;
  rd_xbar: array[requester_t] of read_t;
  rd_bank: array[bank_t] of read_t;
  rd_latch: array[bank_t] of read_t;
  rd_capture: array[bank_t] of read_t;
  rd_return: array[requester_t] of read_t;
  rd_response: array[requester_t] of read_t;

  -- write pipeline
  wr_pins: array[engine_t] of write_t;
  wr_xbar: array[engine_t] of write_t;
  wr_bank: array[bank_t] of write_t;

  memory: array[bank_t] of array[address_t] of value_t;

-- Layout

function bank_of(c: context_t): bank_t;
begin
  if SHARED_BANK = 1 then
    return 0;
  endif;
  return c % BANKS;
end;

function address_of(c: context_t; w: count_t): address_t;
begin
  if SHARED_BANK = 1 then
    return WORDS * c + w;
  endif;
  return WORDS * (c / BANKS) + w;
end;

-- The readout reads z0, z1, then R01, never a d word.
function solve_word(i: solve_count_t): count_t;
begin
  switch i
    case 0: return 2;
    case 1: return 4;
  else
    return 1;
  endswitch;
end;

-- Idle records

procedure clear_job(var j: job_t);
begin
  undefine j;
  j.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_plan(var p: plan_t);
begin
  undefine p;
  p.valid := false;
end;

-- Relabelling at done

function aged(v: value_t): value_t;
begin
  if v = PENDING then
    return COMPLETED;
  endif;
  return STALE;
end;

procedure age_read(var r: read_t; c: context_t);
begin
  if r.valid & r.context = c & !isundefined(r.data) then
    r.data := aged(r.data);
  endif;
end;

procedure age_write(var w: write_t; c: context_t);
begin
  if w.valid & w.context = c then
    w.data := aged(w.data);
  endif;
end;

procedure complete(c: context_t);
begin
  for w: 0..WORDS-1 do
    if !isundefined(memory[bank_of(c)][address_of(c, w)]) then
      memory[bank_of(c)][address_of(c, w)] := aged(memory[bank_of(c)][address_of(c, w)]);
    endif;
  endfor;
  for e: engine_t do
    for k: 0..WRITE_OFFSET-1 do
      age_write(delay[e][k], c);
    endfor;
    age_write(wr_pins[e], c);
    age_write(wr_xbar[e], c);
  endfor;
  for b: bank_t do
    age_write(wr_bank[b], c);
    age_read(rd_latch[b], c);
    age_read(rd_capture[b], c);
  endfor;
  for r: requester_t do
    age_read(rd_return[r], c);
    age_read(rd_response[r], c);
  endfor;
end;

function holds_bank(j: job_t; b: bank_t): boolean;
begin
  if !j.valid then
    return false;
  endif;
  if bank_of(j.context) != b then
    return false;
  endif;
  return INIT_HOLDS_BANK = 1 | j.kind = UPDATE;
end;

startstate
begin
  cycle := 0;
  for c: context_t do
    busy[c] := false;
    ready[c] := false;
    hold[c] := 0;
    stall[c] := 0;
  endfor;
  undefine readout;
  readout.active := false;
  for i: 0..STEAL_AHEAD-1 do
    clear_plan(plan[i]);
  endfor;
  for e: engine_t do
    for b: bank_t do
      clear_job(shadow[e][b]);
    endfor;
    for s: slot_t do
      clear_job(slot[e][s]);
    endfor;
    for k: 0..WRITE_OFFSET-1 do
      clear_write(delay[e][k]);
    endfor;
    clear_write(wr_pins[e]);
    clear_write(wr_xbar[e]);
  endfor;
  for r: requester_t do
    clear_read(rd_pins[r]);
    clear_read(rd_xbar[r]);
    clear_read(rd_return[r]);
    clear_read(rd_response[r]);
  endfor;
  for b: bank_t do
    clear_read(rd_bank[b]);
    clear_read(rd_latch[b]);
    clear_read(rd_capture[b]);
    clear_write(wr_bank[b]);
  endfor;
  undefine memory;
  if START_READY = 1 then
    for c: context_t do
      ready[c] := true;
      for w: 0..WORDS-1 do
        memory[bank_of(c)][address_of(c, w)] := COMPLETED;
      endfor;
    endfor;
  endif;
end;

-- Dispatch to a shadow set of the context's bank

ruleset c: context_t; e: engine_t; k: kind_t do
  rule "dispatch"
    !busy[c] & hold[c] = 0
    & (k = INIT | ready[c] | CLAIM_CHECKS_READY = 0)
    & !shadow[e][bank_of(c)].valid
  ==>
  begin
    shadow[e][bank_of(c)].valid := true;
    shadow[e][bank_of(c)].context := c;
    shadow[e][bank_of(c)].kind := k;
    shadow[e][bank_of(c)].next := 0;
    busy[c] := true;
    stall[c] := 0;
  end;
end;

-- Solve start on the readout

ruleset c: context_t do
  rule "solve"
    (!busy[c] | CLAIM_CHECKS_BUSY = 0) & hold[c] = 0
    & (ready[c] | CLAIM_CHECKS_READY = 0)
    & !readout.active
  ==>
  begin
    readout.active := true;
    readout.context := c;
    readout.next := 0;
    readout.bubbles := 0;
    busy[c] := true;
    stall[c] := 0;
  end;
end;

-- One clock cycle. The state holds the registers during cycle "cycle" and the
-- rule computes them for the next one. The readout may leave a bubble.

ruleset bubble: boolean do
  rule "clock"
    !bubble | (readout.active & readout.next < SOLVE_WORDS & readout.bubbles < BUBBLES)
  ==>
  var
    following: bank_t;
    owned: bank_t;
    found: boolean;
    free: boolean;
    move_to: slot_t;
    slot_valid: boolean;
    next_delay: write_t;
    done: write_t;
    new_plan: plan_t;
    next_pins: array[requester_t] of read_t;
  begin
    following := (cycle + 1) % BANKS;

    -- check this cycle's pins
    for e: engine_t do
      if rd_pins[e].valid then
        assert rd_pins[e].bank = (cycle + e) % BANKS "request outside the engine's own slot";
      endif;
      if wr_pins[e].valid then
        assert wr_pins[e].bank = (cycle + e) % BANKS "request outside the engine's own slot";
      endif;
    endfor;

    -- check this cycle's responses
    for r: requester_t do
      if rd_response[r].valid then
        assert rd_response[r].age = READ_LATENCY "read latency other than six cycles";
        assert !isundefined(rd_response[r].data) "read of a word never written";
        assert rd_response[r].data = COMPLETED "read missed the last completed job's write";
      endif;
    endfor;

    -- count cycles without progress
    for c: context_t do
      if busy[c] then
        assert stall[c] < STALL_LIMIT "busy context makes no progress";
        stall[c] := stall[c] + 1;
      endif;
      if hold[c] > 0 then
        hold[c] := hold[c] - 1;
      endif;
    endfor;
    for r: requester_t do
      if rd_pins[r].valid then
        stall[rd_pins[r].context] := 0;
      endif;
    endfor;
    for e: engine_t do
      if wr_pins[e].valid then
        stall[wr_pins[e].context] := 0;
      endif;
    endfor;

    -- release on done_valid and on the solve's last read
    for e: engine_t do
      if DONE_LEAD = 0 then
        done := wr_pins[e];
      else
        done := delay[e][DONE_LEAD > 0 ? DONE_LEAD - 1 : 0];
      endif;
      if done.valid & done.last then
        busy[done.context] := false;
        hold[done.context] := REACTION - 1;
        ready[done.context] := true;
        complete(done.context);
      endif;
    endfor;
    if rd_pins[ENGINES].valid & rd_pins[ENGINES].last then
      busy[rd_pins[ENGINES].context] := false;
      undefine readout;
      readout.active := false;
    endif;

    -- move data along the return path
    for r: requester_t do
      rd_response[r] := rd_return[r];
      if rd_response[r].valid then
        rd_response[r].age := rd_return[r].age + 1;
      endif;
      clear_read(rd_return[r]);
    endfor;
    for b: bank_t do
      if rd_capture[b].valid & rd_capture[b].requester = ENGINES & READOUT_RETURN_REGISTER = 0 then
        rd_response[ENGINES] := rd_capture[b];
        rd_response[ENGINES].age := rd_capture[b].age + 1;
      elsif rd_capture[b].valid then
        rd_return[rd_capture[b].requester] := rd_capture[b];
        rd_return[rd_capture[b].requester].age := rd_capture[b].age + 1;
      endif;
      rd_capture[b] := rd_latch[b];
      if rd_capture[b].valid then
        rd_capture[b].age := rd_latch[b].age + 1;
      endif;
    endfor;

    -- latch the read address at the SRAM edge, then take the write
    for b: bank_t do
      if rd_bank[b].valid & wr_bank[b].valid then
        assert rd_bank[b].address != wr_bank[b].address "read and write of one address in one cycle";
      endif;
      rd_latch[b] := rd_bank[b];
      if rd_latch[b].valid then
        rd_latch[b].age := rd_bank[b].age + 1;
        if isundefined(memory[b][rd_bank[b].address]) then
          undefine rd_latch[b].data;
        else
          rd_latch[b].data := memory[b][rd_bank[b].address];
        endif;
      endif;
      if wr_bank[b].valid then
        memory[b][wr_bank[b].address] := wr_bank[b].data;
      endif;
    endfor;

    -- select each bank's requests from the crossbar inputs
    for b: bank_t do
      clear_read(rd_bank[b]);
      clear_write(wr_bank[b]);
    endfor;
    for r: requester_t do
      if rd_xbar[r].valid then
        assert !rd_bank[rd_xbar[r].bank].valid "two reads on one bank port in one cycle";
        rd_bank[rd_xbar[r].bank] := rd_xbar[r];
        rd_bank[rd_xbar[r].bank].age := rd_xbar[r].age + 1;
      endif;
    endfor;
    for e: engine_t do
      if wr_xbar[e].valid then
        assert !wr_bank[wr_xbar[e].bank].valid "two writes on one bank port in one cycle";
        wr_bank[wr_xbar[e].bank] := wr_xbar[e];
      endif;
    endfor;

    -- register the pins at the crossbar input
    for r: requester_t do
      rd_xbar[r] := rd_pins[r];
      if rd_xbar[r].valid then
        rd_xbar[r].age := rd_pins[r].age + 1;
      endif;
    endfor;
    for e: engine_t do
      wr_xbar[e] := wr_pins[e];
    endfor;

    -- drive the readout request planned earlier
    for r: requester_t do
      clear_read(next_pins[r]);
    endfor;
    if plan[0].valid then
      next_pins[ENGINES].valid := true;
      next_pins[ENGINES].requester := ENGINES;
      next_pins[ENGINES].bank := plan[0].bank;
      next_pins[ENGINES].address := plan[0].address;
      next_pins[ENGINES].context := plan[0].context;
      next_pins[ENGINES].last := plan[0].last;
      next_pins[ENGINES].age := 0;
    endif;

    -- run the engines
    for e: engine_t do
      owned := (cycle + SLOT_LEAD + e) % BANKS;
      slot_valid := !(plan[0].valid & plan[0].bank = owned);

      -- move shadow jobs into free slots
      for b: bank_t do
        if shadow[e][b].valid then
          found := false;
          free := false;
          for s: slot_t do
            if holds_bank(slot[e][s], b) then
              found := true;
            endif;
            if !free & !slot[e][s].valid then
              free := true;
              move_to := s;
            endif;
          endfor;
          if !found & free then
            slot[e][move_to] := shadow[e][b];
            clear_job(shadow[e][b]);
            stall[slot[e][move_to].context] := 0;
          endif;
        endif;
      endfor;

      -- issue from the slots of the owned bank
      clear_write(next_delay);
      if slot_valid then
        for s: slot_t do
          if slot[e][s].valid & bank_of(slot[e][s].context) = owned then
            assert !next_delay.valid "two writes on one bank port in one cycle";
            if slot[e][s].kind = UPDATE then
              assert !next_pins[e].valid "two reads on one bank port in one cycle";
              next_pins[e].valid := true;
              next_pins[e].requester := e;
              next_pins[e].bank := owned;
              next_pins[e].address := address_of(slot[e][s].context, slot[e][s].next);
              next_pins[e].context := slot[e][s].context;
              next_pins[e].last := false;
              next_pins[e].age := 0;
            endif;
            next_delay.valid := true;
            next_delay.bank := owned;
            next_delay.address := address_of(slot[e][s].context, slot[e][s].next);
            next_delay.context := slot[e][s].context;
            next_delay.data := PENDING;
            next_delay.last := slot[e][s].next = WORDS - 1 & (INIT_DONE = 1 | slot[e][s].kind = UPDATE);
            if slot[e][s].next = WORDS - 1 then
              clear_job(slot[e][s]);
            else
              slot[e][s].next := slot[e][s].next + 1;
            endif;
          endif;
        endfor;
      endif;

      -- send each slot's write WRITE_OFFSET cycles after it
      wr_pins[e] := delay[e][0];
      for k: 0..WRITE_OFFSET-1 do
        if k < WRITE_OFFSET - 1 then
          delay[e][k] := delay[e][k+1];
        else
          delay[e][k] := next_delay;
        endif;
      endfor;
    endfor;

    -- pick the readout's next read, which drops slot_valid of that cycle's owner
    clear_plan(new_plan);
    if readout.active & readout.next < SOLVE_WORDS then
      if bubble then
        readout.bubbles := readout.bubbles + 1;
      else
        new_plan.valid := true;
        new_plan.bank := bank_of(readout.context);
        new_plan.address := address_of(readout.context, solve_word(readout.next));
        new_plan.context := readout.context;
        new_plan.last := readout.next = SOLVE_WORDS - 1;
        readout.next := readout.next + 1;
      endif;
    endif;
    if STEAL_AHEAD = 1 then
      -- Literal "next cycle": the engines have already seen its slot_valid.
      if new_plan.valid then
        next_pins[ENGINES].valid := true;
        next_pins[ENGINES].requester := ENGINES;
        next_pins[ENGINES].bank := new_plan.bank;
        next_pins[ENGINES].address := new_plan.address;
        next_pins[ENGINES].context := new_plan.context;
        next_pins[ENGINES].last := new_plan.last;
        next_pins[ENGINES].age := 0;
      endif;
    else
      for i: 0..STEAL_AHEAD-1 do
        if i < STEAL_AHEAD - 1 then
          plan[i] := plan[i+1];
        else
          plan[i] := new_plan;
        endif;
      endfor;
    endif;

    for r: requester_t do
      rd_pins[r] := next_pins[r];
    endfor;
    cycle := following;
  end;
end;

-- Ownership

function holders(c: context_t): 0..ENGINES*(BANKS+SLOTS)+1;
var
  n: 0..ENGINES*(BANKS+SLOTS)+1;
begin
  n := 0;
  for e: engine_t do
    for b: bank_t do
      if shadow[e][b].valid & shadow[e][b].context = c then
        n := n + 1;
      endif;
    endfor;
    for s: slot_t do
      if slot[e][s].valid & slot[e][s].context = c then
        n := n + 1;
      endif;
    endfor;
  endfor;
  if readout.active & readout.context = c then
    n := n + 1;
  endif;
  return n;
end;

invariant "context in at most one engine or the readout"
  forall c: context_t do holders(c) <= 1 end;
