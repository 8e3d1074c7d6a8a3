-- ============================================================================
-- messages.m
-- Dispatch, lane and migration message model
-- ============================================================================

-- Every rule is one message or one decision, in any order that the guards
-- allow. A book is abstracted to two parts, the instrument that owns it and
-- a count of the events applied, and the migration moves one part per beat.

const
  STREAMS:     2;
  LANES:       2;
  SLOTS:       1;
  INSTRUMENTS: 3;
  FEED:        3;
  FEED_OTHER:  2;
  PIPE:        3;
  QUEUE:       2;
  OUTPUT:      2;
  ROB:         2;
  RETIRE:      1;
  BEATS:       2;
  MIGRATIONS:  1;

type
  stream_t:     0..STREAMS-1;
  lane_t:       0..LANES-1;
  slot_t:       0..SLOTS-1;
  instrument_t: 0..INSTRUMENTS-1;
  sequence_t:   0..FEED-1;
  count_t:      0..FEED;
  pipe_t:       0..PIPE-1;
  rob_t:        0..ROB-1;
  beat_t:       0..BEATS-1;
  part_t:       0..FEED;

  request_kind_t: enum { EVENT, READ_OUT, WRITE_IN, COMMIT };
  result_kind_t:  enum { BOOK_RESULT, BEAT, ACKNOWLEDGE };
  status_t:       enum { OK, NO_SLOT };
  phase_t:        enum { IDLE, READ_OUT_BEATS, WRITE_IN_BEATS, COMMIT_WAIT,
                         DIRECTORY_UPDATE, SLOT_FREE, STREAM_RELEASE };

  -- lookup or launch stage, index 0 launches
  lookup_t: record
    instrument: instrument_t;
    sequence:   sequence_t;
    hit:        boolean;
    lane:       lane_t;
    slot:       slot_t;
    new_book:   boolean;
  end;

  request_t: record
    kind:       request_kind_t;
    slot:       slot_t;
    new_book:   boolean;
    rob:        rob_t;
    beat:       beat_t;
    data:       part_t;
    instrument: instrument_t;
  end;

  result_t: record
    kind:  result_kind_t;
    rob:   rob_t;
    beat:  beat_t;
    owner: instrument_t;
    count: count_t;
    data:  part_t;
  end;

  book_t: record
    owner: instrument_t;
    count: count_t;
  end;

  rob_entry_t: record
    sequence:   sequence_t;
    instrument: instrument_t;
    status:     status_t;
    expect:     count_t;
    done:       boolean;
    owner:      instrument_t;
    count:      count_t;
  end;

  place_t: record
    valid: boolean;
    lane:  lane_t;
    slot:  slot_t;
  end;

var
  -- feed and directory
  fed:       array [stream_t] of 0..FEED;
  lookups:   array [stream_t] of 0..PIPE;
  pipe:      array [stream_t] of array [pipe_t] of lookup_t;
  directory: array [instrument_t] of place_t;
  allocated: array [lane_t] of array [slot_t] of boolean;

  -- lane credits at the DR and pulses on their way back
  credits:     array [stream_t] of array [lane_t] of 0..QUEUE;
  credit_wire: array [stream_t] of array [lane_t] of 0..QUEUE;

  -- lanes
  in_count:  array [lane_t] of array [stream_t] of 0..QUEUE;
  in_queue:  array [lane_t] of array [stream_t] of array [0..QUEUE-1] of request_t;
  out_count: array [lane_t] of array [stream_t] of 0..OUTPUT;
  out_queue: array [lane_t] of array [stream_t] of array [0..OUTPUT-1] of result_t;
  book:      array [lane_t] of array [slot_t] of book_t;

  -- reorder buffers and retire credits
  rob_head:      array [stream_t] of rob_t;
  rob_count:     array [stream_t] of 0..ROB;
  rob:           array [stream_t] of array [rob_t] of rob_entry_t;
  retire_credit: array [stream_t] of 0..RETIRE;
  retire_owed:   array [stream_t] of 0..RETIRE;
  retired:       array [stream_t] of 0..FEED;

  -- rebalancer
  phase:      phase_t;
  migrations: 0..MIGRATIONS;
  moving:     instrument_t;
  source:     place_t;
  target:     place_t;
  sent:       0..BEATS;
  received:   array [beat_t] of boolean;
  buffer:     array [beat_t] of part_t;

  -- reference book: events applied to each instrument in feed order
  reference: array [instrument_t] of count_t;
  has_book:  array [instrument_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function stream_of(instrument: instrument_t): stream_t;
begin
  return (instrument = INSTRUMENTS-1) ? 1 : 0;
end;

function feed_length(s: stream_t): count_t;
begin
  return (s = 0) ? FEED : FEED_OTHER;
end;

function migrating(s: stream_t; instrument: instrument_t): boolean;
begin
  return phase != IDLE & stream_of(moving) = s & moving = instrument;
end;

function free_lane(): lane_t;
var
  best: lane_t;
  found: boolean;
begin
  found := false;
  best := 0;
  for l: lane_t do
    if !found & exists k: slot_t do !allocated[l][k] end then
      best := l;
      found := true;
    end;
  end;
  return best;
end;

function any_free(): boolean;
begin
  return exists l: lane_t do exists k: slot_t do !allocated[l][k] end end;
end;

function free_slot(l: lane_t): slot_t;
var
  slot: slot_t;
begin
  slot := 0;
  for k: slot_t do
    if !allocated[l][k] then
      slot := k;
    end;
  end;
  return slot;
end;

procedure clear_lookup(var entry: lookup_t);
begin
  undefine entry;
end;

procedure pop_pipe(s: stream_t);
begin
  for p: pipe_t do
    if p < PIPE-1 then
      pipe[s][p] := pipe[s][p+1];
    end;
  end;
  undefine pipe[s][PIPE-1];
  lookups[s] := lookups[s] - 1;
end;

-- Every directory write replaces the placement of the lookups behind it and of
-- the event at launch, because the write is sampled after they read.
procedure write_directory(instrument: instrument_t; l: lane_t; k: slot_t; first: boolean);
var
  s: stream_t;
begin
  directory[instrument].valid := true;
  directory[instrument].lane  := l;
  directory[instrument].slot  := k;
  s := stream_of(instrument);
  for p: pipe_t do
    if p < lookups[s] then
      if pipe[s][p].instrument = instrument then
        pipe[s][p].hit      := true;
        pipe[s][p].lane     := l;
        pipe[s][p].slot     := k;
        pipe[s][p].new_book := first & p = 0;
      end;
    end;
  end;
end;

procedure send(s: stream_t; l: lane_t; request: request_t);
begin
  if credits[s][l] = 0 then
    error "request sent without a lane credit";
  end;
  credits[s][l] := credits[s][l] - 1;
  if in_count[l][s] = QUEUE then
    error "lane input queue overflows";
  end;
  in_queue[l][s][in_count[l][s]] := request;
  in_count[l][s] := in_count[l][s] + 1;
end;

procedure respond(l: lane_t; s: stream_t; result: result_t);
begin
  if out_count[l][s] = OUTPUT then
    error "lane output queue overflows";
  end;
  out_queue[l][s][out_count[l][s]] := result;
  out_count[l][s] := out_count[l][s] + 1;
end;

function rob_tail(s: stream_t): rob_t;
begin
  return (rob_head[s] + rob_count[s]) % ROB;
end;

-- ----------------------------------------------------------------------------
-- Directory lookup
-- ----------------------------------------------------------------------------

ruleset s: stream_t; instrument: instrument_t do
  rule "directory lookup"
    stream_of(instrument) = s & fed[s] < feed_length(s) & lookups[s] < PIPE
  ==>
  var
    entry: lookup_t;
  begin
    entry.instrument := instrument;
    entry.sequence   := fed[s];
    entry.hit        := directory[instrument].valid;
    entry.new_book   := false;
    if entry.hit then
      entry.lane := directory[instrument].lane;
      entry.slot := directory[instrument].slot;
    end;
    pipe[s][lookups[s]] := entry;
    lookups[s] := lookups[s] + 1;
    fed[s] := fed[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Launch stage
-- ----------------------------------------------------------------------------

ruleset s: stream_t do
  rule "allocate"
    lookups[s] > 0 & !pipe[s][0].hit & any_free()
  ==>
  var
    l: lane_t;
  begin
    l := free_lane();
    allocated[l][free_slot(l)] := true;
    write_directory(pipe[s][0].instrument, l, free_slot(l), true);
  end;

  rule "no free slot"
    lookups[s] > 0 & !pipe[s][0].hit & !any_free() & phase = IDLE & rob_count[s] < ROB
  ==>
  var
    entry: rob_entry_t;
  begin
    entry.sequence   := pipe[s][0].sequence;
    entry.instrument := pipe[s][0].instrument;
    entry.status     := NO_SLOT;
    entry.done       := true;
    rob[s][rob_tail(s)] := entry;
    rob_count[s] := rob_count[s] + 1;
    pop_pipe(s);
  end;

  rule "launch event"
    lookups[s] > 0 & pipe[s][0].hit
    & !migrating(s, pipe[s][0].instrument)
    & credits[s][pipe[s][0].lane] > 0 & rob_count[s] < ROB
  ==>
  var
    head:    lookup_t;
    entry:   rob_entry_t;
    request: request_t;
  begin
    head := pipe[s][0];

    -- reference book in feed order
    if has_book[head.instrument] then
      reference[head.instrument] := reference[head.instrument] + 1;
    else
      reference[head.instrument] := 1;
      has_book[head.instrument] := true;
    end;

    entry.sequence   := head.sequence;
    entry.instrument := head.instrument;
    entry.status     := OK;
    entry.expect     := reference[head.instrument];
    entry.done       := false;

    request.kind       := EVENT;
    request.slot       := head.slot;
    request.new_book   := head.new_book;
    request.rob        := rob_tail(s);
    request.instrument := head.instrument;

    rob[s][rob_tail(s)] := entry;
    rob_count[s] := rob_count[s] + 1;
    send(s, head.lane, request);
    pop_pipe(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

ruleset l: lane_t; s: stream_t do
  rule "lane applies request"
    in_count[l][s] > 0
    & (in_queue[l][s][0].kind = WRITE_IN | out_count[l][s] < OUTPUT)
  ==>
  var
    request: request_t;
    result:  result_t;
  begin
    request := in_queue[l][s][0];

    switch request.kind
    case EVENT:
      if request.new_book then
        book[l][request.slot].owner := request.instrument;
        book[l][request.slot].count := 1;
      else
        if isundefined(book[l][request.slot].owner) then
          error "event applied to an empty slot without the new-book flag";
        end;
        if book[l][request.slot].owner != request.instrument then
          error "event applied to the book of another instrument";
        end;
        book[l][request.slot].count := book[l][request.slot].count + 1;
      end;
      result.kind  := BOOK_RESULT;
      result.rob   := request.rob;
      result.owner := book[l][request.slot].owner;
      result.count := book[l][request.slot].count;
      respond(l, s, result);

    case READ_OUT:
      result.kind := BEAT;
      result.beat := request.beat;
      if request.beat = 0 then
        result.data := book[l][request.slot].owner;
      else
        result.data := book[l][request.slot].count;
      end;
      respond(l, s, result);

    case WRITE_IN:
      if request.new_book then
        undefine book[l][request.slot];
      end;
      if request.beat = 0 then
        book[l][request.slot].owner := request.data;
      else
        book[l][request.slot].count := request.data;
      end;

    case COMMIT:
      result.kind := ACKNOWLEDGE;
      respond(l, s, result);
    end;

    for q: 0..QUEUE-1 do
      if q < QUEUE-1 then
        in_queue[l][s][q] := in_queue[l][s][q+1];
      end;
    end;
    undefine in_queue[l][s][QUEUE-1];
    in_count[l][s] := in_count[l][s] - 1;
    if credit_wire[s][l] = QUEUE then
      error "more lane credits than queue entries";
    end;
    credit_wire[s][l] := credit_wire[s][l] + 1;
  end;

  rule "lane credit arrives"
    credit_wire[s][l] > 0
  ==>
  begin
    credit_wire[s][l] := credit_wire[s][l] - 1;
    if credits[s][l] = QUEUE then
      error "lane credit counter overflows";
    end;
    credits[s][l] := credits[s][l] + 1;
  end;

  -- the return crossbar grants any lane's head, and the DR takes every result
  rule "result returns"
    out_count[l][s] > 0
  ==>
  var
    result: result_t;
  begin
    result := out_queue[l][s][0];
    for q: 0..OUTPUT-1 do
      if q < OUTPUT-1 then
        out_queue[l][s][q] := out_queue[l][s][q+1];
      end;
    end;
    undefine out_queue[l][s][OUTPUT-1];
    out_count[l][s] := out_count[l][s] - 1;

    switch result.kind
    case BOOK_RESULT:
      if (result.rob + ROB - rob_head[s]) % ROB >= rob_count[s] then
        error "record for a reorder slot that is not allocated";
      end;
      if rob[s][result.rob].status != OK | rob[s][result.rob].done then
        error "record for a reorder slot that waits for none";
      end;
      rob[s][result.rob].done  := true;
      rob[s][result.rob].owner := result.owner;
      rob[s][result.rob].count := result.count;

    case BEAT:
      if phase != READ_OUT_BEATS | stream_of(moving) != s | source.lane != l then
        error "read-out beat that the rebalancer does not expect";
      end;
      if received[result.beat] then
        error "read-out beat received twice";
      end;
      received[result.beat] := true;
      buffer[result.beat] := result.data;
      if forall b: beat_t do received[b] end then
        phase := WRITE_IN_BEATS;
        sent := 0;
        undefine received;
      end;

    case ACKNOWLEDGE:
      if phase != COMMIT_WAIT | stream_of(moving) != s | target.lane != l then
        error "commit acknowledgement that the rebalancer does not expect";
      end;
      phase := DIRECTORY_UPDATE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer retire
-- ----------------------------------------------------------------------------

ruleset s: stream_t do
  rule "retire record"
    rob_count[s] > 0 & rob[s][rob_head[s]].done & retire_credit[s] > 0
  ==>
  var
    entry: rob_entry_t;
  begin
    entry := rob[s][rob_head[s]];
    if entry.sequence != retired[s] then
      error "record retires out of feed order";
    end;
    if entry.status = OK then
      if entry.owner != entry.instrument | entry.count != entry.expect then
        error "record carries a book other than the reference";
      end;
    end;
    undefine rob[s][rob_head[s]];
    rob_head[s]  := (rob_head[s] + 1) % ROB;
    rob_count[s] := rob_count[s] - 1;
    retired[s]   := retired[s] + 1;
    retire_credit[s] := retire_credit[s] - 1;
    retire_owed[s]   := retire_owed[s] + 1;
  end;

  rule "retire credit returns"
    retire_owed[s] > 0
  ==>
  begin
    retire_owed[s]   := retire_owed[s] - 1;
    retire_credit[s] := retire_credit[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rebalancer migration
-- ----------------------------------------------------------------------------

-- A candidate has launched an event, so its new-book event is ahead of the
-- read-out. A held first event would lose its new-book flag to the commit.
ruleset instrument: instrument_t; l: lane_t do
  rule "migration starts"
    phase = IDLE & migrations < MIGRATIONS & has_book[instrument]
    & directory[instrument].valid & directory[instrument].lane != l
    & exists k: slot_t do !allocated[l][k] end
  ==>
  begin
    phase      := READ_OUT_BEATS;
    migrations := migrations + 1;
    moving     := instrument;
    source     := directory[instrument];
    target.valid := true;
    target.lane  := l;
    target.slot  := free_slot(l);
    allocated[l][target.slot] := true;
    sent := 0;
    for b: beat_t do
      received[b] := false;
    end;
  end;
end;

-- The rebalancer's requests take the launch register ahead of the stream's
-- own events, so a stream stalled on allocation cannot hold them.
rule "read-out beat sent"
  phase = READ_OUT_BEATS & sent < BEATS
  & credits[stream_of(moving)][source.lane] > 0
==>
var
  request: request_t;
begin
  request.kind     := READ_OUT;
  request.slot     := source.slot;
  request.new_book := false;
  request.beat     := sent;
  send(stream_of(moving), source.lane, request);
  sent := sent + 1;
end;

rule "write-in beat sent"
  phase = WRITE_IN_BEATS & sent < BEATS
  & credits[stream_of(moving)][target.lane] > 0
==>
var
  request: request_t;
begin
  request.kind     := WRITE_IN;
  request.slot     := target.slot;
  request.new_book := sent = 0;
  request.beat     := sent;
  request.data     := buffer[sent];
  send(stream_of(moving), target.lane, request);
  sent := sent + 1;
end;

rule "commit sent"
  phase = WRITE_IN_BEATS & sent = BEATS
  & credits[stream_of(moving)][target.lane] > 0
==>
var
  request: request_t;
begin
  request.kind     := COMMIT;
  request.slot     := target.slot;
  request.new_book := false;
  send(stream_of(moving), target.lane, request);
  undefine sent;
  undefine buffer;
  phase := COMMIT_WAIT;
end;

rule "directory update"
  phase = DIRECTORY_UPDATE
==>
begin
  write_directory(moving, target.lane, target.slot, false);
  phase := SLOT_FREE;
end;

rule "slot free"
  phase = SLOT_FREE
==>
begin
  allocated[source.lane][source.slot] := false;
  undefine book[source.lane][source.slot];
  phase := STREAM_RELEASE;
end;

rule "stream release"
  phase = STREAM_RELEASE
==>
begin
  phase := IDLE;
  undefine moving;
  undefine source;
  undefine target;
  undefine sent;
  undefine received;
  undefine buffer;
end;

-- ----------------------------------------------------------------------------
-- End of the feed
-- ----------------------------------------------------------------------------

function drained(): boolean;
begin
  return phase = IDLE
         & forall s: stream_t do
             fed[s] = feed_length(s) & lookups[s] = 0 & rob_count[s] = 0
           end;
end;

rule "feed done"
  drained()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine pipe;
  undefine in_queue;
  undefine out_queue;
  undefine book;
  undefine rob;
  for s: stream_t do
    fed[s]       := 0;
    lookups[s]   := 0;
    rob_head[s]  := 0;
    rob_count[s] := 0;
    retired[s]   := 0;
    retire_credit[s] := 0;
    retire_owed[s]   := RETIRE;
    for l: lane_t do
      credits[s][l]     := 0;
      credit_wire[s][l] := QUEUE;
      in_count[l][s]    := 0;
      out_count[l][s]   := 0;
    end;
  end;
  for i: instrument_t do
    directory[i].valid := false;
    undefine directory[i].lane;
    undefine directory[i].slot;
    undefine reference[i];
    has_book[i] := false;
  end;
  for l: lane_t do
    for k: slot_t do
      allocated[l][k] := false;
    end;
  end;
  phase      := IDLE;
  migrations := 0;
  undefine moving;
  undefine source;
  undefine target;
  undefine sent;
  undefine received;
  undefine buffer;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "one instrument per slot in the directory"
  forall i: instrument_t do
    forall j: instrument_t do
      (i != j & directory[i].valid & directory[j].valid)
      -> !(directory[i].lane = directory[j].lane & directory[i].slot = directory[j].slot)
    end
  end;

invariant "every placed instrument holds an allocated slot"
  forall i: instrument_t do
    directory[i].valid -> allocated[directory[i].lane][directory[i].slot]
  end;

invariant "every allocated slot is placed or migrating"
  forall l: lane_t do
    forall k: slot_t do
      allocated[l][k]
      -> ((exists i: instrument_t do
             directory[i].valid & directory[i].lane = l & directory[i].slot = k
           end)
          | (phase != IDLE & target.lane = l & target.slot = k)
          | (phase != IDLE & source.lane = l & source.slot = k))
    end
  end;

invariant "queued events of one instrument go to one lane and slot"
  forall l: lane_t do forall s: stream_t do forall q: 0..QUEUE-1 do
    forall m: lane_t do forall t: stream_t do forall r: 0..QUEUE-1 do
      (q < in_count[l][s] & r < in_count[m][t]
       & in_queue[l][s][q].kind = EVENT & in_queue[m][t][r].kind = EVENT
       & in_queue[l][s][q].instrument = in_queue[m][t][r].instrument)
      -> (l = m & in_queue[l][s][q].slot = in_queue[m][t][r].slot)
    end end end
  end end end;
