-- ============================================================================
-- lane_pipeline.m
-- Lane read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- Each rule firing is one clock cycle. The stages are named by the register
-- that holds the event: address (read sampled at the end of the cycle), data
-- (macro data out, forwarding into RR), rr (book_update) and w (the write).
-- A book is abstracted to a version number that every update advances.

const
  SLOTS:  3;
  BANKS:  2;
  -- a stale read misses at most three versions, so four tell them apart
  VALUES: 4;

  -- one stall for each older event still in the four stages
  RUN_STALLS: 4;

type
  slot_t:  0..SLOTS-1;
  bank_t:  0..BANKS-1;
  value_t: 0..VALUES-1;
  kind_t:  enum { UPDATE, NEW_BOOK, READ_OUT };

  stage_t: record
    valid: boolean;
    slot:  slot_t;
    kind:  kind_t;
    value: value_t;
    run:   boolean;
  end;

  entry_t: record
    valid: boolean;
    slot:  slot_t;
    value: value_t;
    run:   boolean;
  end;

var
  address: stage_t;
  data:    stage_t;
  rr:      stage_t;
  w:       entry_t;
  buffer:  array [bank_t] of entry_t;
  macro:   array [slot_t] of value_t;

  -- shadow book after the last event past book_update
  applied: array [slot_t] of value_t;

  -- offers on one slot in consecutive cycles; run marks their events
  run_active: boolean;
  run_slot:   slot_t;
  run_placed: boolean;
  run_stalls: 0..RUN_STALLS+1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank(slot: slot_t): bank_t;
begin
  return slot % BANKS;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.kind;
  undefine stage.value;
  undefine stage.run;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.value;
  undefine entry.run;
end;

procedure unmark(var stage: stage_t);
begin
  if stage.valid then
    stage.run := false;
  end;
end;

function stored(slot: slot_t): value_t;
begin
  if w.valid & w.slot = slot then
    return w.value;
  end;
  if buffer[bank(slot)].valid & buffer[bank(slot)].slot = slot then
    return buffer[bank(slot)].value;
  end;
  return macro[slot];
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure clock(offered: boolean; slot: slot_t; kind: kind_t);
var
  read_value:  value_t;
  next_buffer: array [bank_t] of entry_t;
  next_w:      entry_t;
  next_rr:     stage_t;
  next_data:   stage_t;
  input:       value_t;
  output:      value_t;
  stall:       boolean;
begin
  -- bank read
  if address.valid then
    read_value := macro[address.slot];
  end;

  -- write of W and buffer drain
  for b: bank_t do
    next_buffer[b] := buffer[b];
    if address.valid & bank(address.slot) = b then
      if w.valid & bank(w.slot) = b then
        if buffer[b].valid & buffer[b].slot != w.slot then
          error "W has no place: bank read and buffer full with another slot";
        end;
        next_buffer[b] := w;
        undefine next_buffer[b].run;
      end;
    elsif w.valid & bank(w.slot) = b then
      if !buffer[b].valid | buffer[b].slot = w.slot then
        macro[w.slot] := w.value;
        clear_entry(next_buffer[b]);
      else
        macro[buffer[b].slot] := buffer[b].value;
        next_buffer[b] := w;
        undefine next_buffer[b].run;
        undefine next_buffer[b].run;
      end;
    elsif buffer[b].valid then
      macro[buffer[b].slot] := buffer[b].value;
      clear_entry(next_buffer[b]);
    end;
  end;

  -- RR forwarding, youngest match first
  if data.valid then
    next_rr := data;
    if w.valid & w.slot = data.slot then
      next_rr.value := w.value;
    elsif buffer[bank(data.slot)].valid & buffer[bank(data.slot)].slot = data.slot then
      next_rr.value := buffer[bank(data.slot)].value;
    end;
  else
    clear_stage(next_rr);
  end;

  -- book_update with the W loop
  clear_entry(next_w);
  if rr.valid then
    input := rr.value;
    if w.valid & w.slot = rr.slot then
      input := w.value;
    end;
    if rr.kind = NEW_BOOK then
      output := 1;
    else
      if input != applied[rr.slot] then
        error "update sees a book other than the one left by the previous event";
      end;
      output := (input + 1) % VALUES;
    end;
    if rr.kind != READ_OUT then
      next_w.valid := true;
      next_w.slot  := rr.slot;
      next_w.value := output;
      next_w.run   := rr.run;
      applied[rr.slot] := output;
    end;
  end;

  -- read data
  if address.valid then
    next_data := address;
    next_data.value := read_value;
  else
    clear_stage(next_data);
  end;

  -- issue with the bank buffer stall
  stall := false;
  clear_stage(address);
  if offered then
    stall := next_w.valid & bank(next_w.slot) = bank(slot)
             & next_buffer[bank(slot)].valid
             & next_buffer[bank(slot)].slot != next_w.slot;
    if !stall then
      address.valid := true;
      address.slot  := slot;
      address.kind  := kind;
      address.run   := true;
    end;
  end;

  -- run of offers on one slot
  if offered & run_active & run_slot = slot then
    if w.valid & w.run then
      run_placed := true;
    end;
    if stall & run_placed then
      error "a book with an event every cycle stalls after its first write";
    end;
    if stall then
      run_stalls := run_stalls + 1;
    end;
  else
    run_active := offered;
    if offered then
      run_slot := slot;
    else
      undefine run_slot;
    end;
    run_placed := false;
    run_stalls := stall ? 1 : 0;
    unmark(next_data);
    unmark(next_rr);
    if next_w.valid then
      next_w.run := false;
    end;
  end;

  data   := next_data;
  rr     := next_rr;
  w      := next_w;
  buffer := next_buffer;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

ruleset slot: slot_t; kind: kind_t do
  rule "offer event"
    true
  ==>
  begin
    clock(true, slot, kind);
  end;
end;

rule "idle cycle"
  true
==>
begin
  clock(false, 0, UPDATE);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_stage(address);
  clear_stage(data);
  clear_stage(rr);
  clear_entry(w);
  for b: bank_t do
    clear_entry(buffer[b]);
  end;
  for s: slot_t do
    macro[s]   := 0;
    applied[s] := 0;
  end;
  run_active := false;
  undefine run_slot;
  run_placed := false;
  run_stalls := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "macro, buffers and W agree with the shadow book"
  forall s: slot_t do
    stored(s) = applied[s]
  end;

invariant "buffer holds a slot of its own bank"
  forall b: bank_t do
    buffer[b].valid -> bank(buffer[b].slot) = b
  end;

invariant "one slot with an event every cycle stalls at most four times"
  run_stalls <= RUN_STALLS;
