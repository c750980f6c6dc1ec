const
  SOURCES: 2;
  OUTPUTS: 2;
  REGION: 4;               -- flits a region holds, and flit credits
  BOUNDS: 2;               -- boundary queue entries, and boundary credits
  QUEUE: 2;                -- input queue entries
  JOIN_DEPTH: 1;
  BATCHES: 2;              -- batches each source sends
  RECORDS: 1;              -- records a batch holds at most
  BATCH_COUNT: SOURCES * BATCHES;

  -- 0 the plan; 1 no boundary-credit check at request; 2 strobe with the
  -- last copy's header; 3 registered space flags instead of credits;
  -- 4 an entry's copy mask loaded in the cycle after the entry; 5 entries
  -- behind a batch end offered; 6 the youngest entry for an output taken
  -- first; 7 a batch end leaves ahead of older entries; 8 a batch end
  -- passed in the cycle after a strobe of its source; 9 one boundary
  -- credit at request instead of two; 10 the join credit checked for
  -- every read
  VARIANT: 0;

  -- 0 any packets; 1 source 1 sends EMPTY, EMPTY, then a PRIM with eob to
  -- output 0, and source 0 a PRIM with eob to output 0 in every batch;
  -- 2 unicast PRIMs to output 0 only; 3 unicast PRIMs to either output,
  -- no EMPTY; 4 as 3, with one PRIM in each batch of source 0; 5 source 0
  -- sends EMPTY, and source 1 four EMPTY batches, then a PRIM without eob
  -- to output 0 and an EMPTY; 6 source 1 sends EMPTY, then a PRIM with eob to output 0
  -- in every batch, and source 0 a PRIM with eob to output 0 in every batch
  WORKLOAD: 0;

  -- cases under COVERAGE that the run must reach: 0 none; 1 all but those
  -- that need three records in a batch; 2 all
  REACH: 0;

type
  source_t: 0..SOURCES-1;
  output_t: 0..OUTPUTS-1;
  batch_t: 0..BATCH_COUNT-1;
  progress_t: 0..BATCH_COUNT;
  position_t: 0..RECORDS-1;
  count_t: 0..RECORDS;
  fill_t: 0..REGION;
  index_t: 0..QUEUE-1;
  slot_t: 0..QUEUE;        -- an entry, or QUEUE for none
  port_t: 0..OUTPUTS;      -- an output, or OUTPUTS for none
  mask_t: array[output_t] of boolean;

  -- 0 idle, 1 batch end with no record, 2 to 7 a record: dest 1, 2, 3
  -- without eob, then dest 1, 2, 3 with eob
  offer_t: 0..7;

  flit_t: record
    attribute: boolean;
    batch: batch_t;
    position: position_t;
  end;

  entry_t: record
    marker: boolean;
    eob: boolean;
    owed: mask_t;                        -- outputs not granted yet
    batch: batch_t;
    position: position_t;
  end;

  -- The region is a queue of unread flits and the read pointer's bit 0.
  -- Ring addresses would only add rotations of the same state.
  region_t: record
    fill: fill_t;
    flit: array[0..REGION-1] of flit_t;
    odd: boolean;                        -- read pointer bit 0
    bounds: 0..BOUNDS;
    bound: array[0..BOUNDS-1] of fill_t; -- unread flits ahead of each boundary
  end;

var
  -- SOURCES AND INPUT QUEUES
  -- The queue is kept oldest first. Every choice in the RTL goes by age,
  -- so the physical entries and the age matrix would only add states.
  batches_sent: array[source_t] of 0..BATCHES;
  batch_records: array[source_t] of 0..RECORDS;
  queue_count: array[source_t] of 0..QUEUE;
  queue: array[source_t] of array[index_t] of entry_t;
  room: array[source_t] of boolean;    -- a free entry at the start of the last cycle
  credited: array[source_t] of boolean; -- a boundary credit at every output at the start of the last cycle
  strobed: array[source_t] of boolean;  -- a strobe in the last cycle
  pushed: array[source_t] of boolean;  -- newest entry in its first cycle

  -- CROSSBAR
  -- The offers are registers computed from the queue's next state, so
  -- they equal a function of the queue at the start of the cycle.
  header_output: array[source_t] of port_t;      -- granted in this cycle
  header_entry: array[source_t] of index_t;
  attribute_output: array[source_t] of port_t;   -- granted a cycle ago
  attribute_entry: array[source_t] of index_t;
  priority: array[output_t] of source_t;
  first_output: output_t;
  flit_credit: array[source_t] of array[output_t] of fill_t;
  bound_credit: array[source_t] of array[output_t] of 0..BOUNDS;
  out_valid: array[output_t] of boolean;
  out_source: array[output_t] of source_t;
  out_flit: array[output_t] of flit_t;
  out_strobe: array[output_t] of array[source_t] of boolean;
  region_space: array[output_t] of array[source_t] of array[0..1] of boolean;
  bound_space: array[output_t] of array[source_t] of array[0..1] of boolean;

  -- REORDER BUFFERS
  region: array[output_t] of array[source_t] of region_t;
  current: array[output_t] of source_t;
  flit_return: array[output_t] of array[source_t] of boolean;
  bound_return: array[output_t] of array[source_t] of boolean;
  join_credit: array[output_t] of 0..JOIN_DEPTH;
  join_held: array[output_t] of 0..JOIN_DEPTH;

  -- CHECKER
  expected: array[batch_t] of array[output_t] of 0..RECORDS;
  sent: array[source_t] of array[output_t] of count_t;  -- records of the open batch
  batch: array[output_t] of progress_t;
  received: array[output_t] of 0..RECORDS;
  last_position: array[output_t] of position_t;
  header: array[output_t] of flit_t;

-- FUNCTIONS

-- With VARIANT 4 the newest entry's copy mask still holds the last value
-- of its slot in the entry's first cycle, which reads as every copy made.
function owes(s: source_t; i: index_t; o: output_t): boolean;
begin
  if VARIANT = 4 & pushed[s] & i = queue_count[s] - 1 then return false; end;
  return queue[s][i].owed[o];
end;

-- a record with every copy granted
function complete(s: source_t; i: index_t): boolean;
begin
  if queue[s][i].marker then return false; end;
  for o: output_t do
    if owes(s, i, o) then return false; end;
  end;
  return true;
end;

function boundary_credits(s: source_t; n: 1..BOUNDS): boolean;
begin
  for o: output_t do
    if VARIANT = 3 then
      if !bound_space[o][s][1] then return false; end;
    else
      if bound_credit[s][o] < n then return false; end;
    end;
  end;
  return true;
end;

-- flit credits as they will stand in the next cycle
function region_room(s: source_t; o: output_t): boolean;
begin
  if VARIANT = 3 then
    return region_space[o][s][1];
  else
    return flit_credit[s][o] + (flit_return[o][s] ? 1 : 0) - (header_output[s] = o ? 2 : 0) >= 2;
  end;
end;

-- The oldest entry that still owes the output a copy. Entries behind a
-- batch end are not offered, unless it is the first batch end and leaves
-- in this cycle.
function offered(s: source_t; o: output_t; end_passed: boolean): slot_t;
var
  found: slot_t;
  passed: boolean;
begin
  found := QUEUE;
  passed := false;
  for i: index_t do
    if i < queue_count[s] & (found = QUEUE | VARIANT = 6) then
      if owes(s, i, o) then found := i; end;
      if queue[s][i].eob & VARIANT != 5 then
        if passed | !end_passed then return found; end;
        passed := true;
      end;
    end;
  end;
  return found;
end;

function requests(s: source_t; o: output_t; i: slot_t): boolean;
begin
  if i = QUEUE then return false; end;
  if !region_room(s, o) then return false; end;
  if queue[s][i].eob & VARIANT != 1 then
    if !boundary_credits(s, VARIANT = 9 ? 1 : 2) then return false; end;
  end;
  return true;
end;

function granted_now(o: output_t): boolean;
begin
  for s: source_t do
    if header_output[s] = o then return true; end;
  end;
  return false;
end;

-- batch of the source that no strobe has ended yet
function open_batch(s: source_t): 0..BATCH_COUNT+SOURCES;
var
  ends: 0..QUEUE;
begin
  ends := 0;
  for i: index_t do
    if i < queue_count[s] then
      if queue[s][i].eob then ends := ends + 1; end;
    end;
  end;
  return (batches_sent[s] - ends) * SOURCES + s;
end;

function offer_allowed(s: source_t; offer: offer_t): boolean;
begin
  if !room[s] | batches_sent[s] = BATCHES then return false; end;
  if offer >= 2 & batch_records[s] = RECORDS then return false; end;
  if WORKLOAD = 1 then
    if s = 1 & batches_sent[s] < 2 then return offer = 1; end;
    return offer = 5;
  end;
  if WORKLOAD = 5 then
    if s = 1 & batches_sent[s] = 4 & batch_records[s] = 0 then return offer = 2; end;
    return offer = 1;
  end;
  if WORKLOAD = 6 then
    if s = 1 & batches_sent[s] = 0 then return offer = 1; end;
    return offer = 5;
  end;
  if WORKLOAD = 2 then
    return offer = 5 | offer = 2 & batch_records[s] + 1 < RECORDS;
  end;
  if WORKLOAD = 3 | WORKLOAD = 4 & s = 1 then
    return offer = 5 | offer = 6 | (offer = 2 | offer = 3) & batch_records[s] + 1 < RECORDS;
  end;
  if WORKLOAD = 4 then
    return offer = 5 | offer = 6;
  end;
  return true;
end;

function quiet(): boolean;
begin
  for o: output_t do
    if batch[o] != BATCH_COUNT | out_valid[o] | join_held[o] != 0 then return false; end;
    for s: source_t do
      if flit_return[o][s] | bound_return[o][s] | out_strobe[o][s] then return false; end;
    end;
  end;
  for s: source_t do
    if queue_count[s] != 0 | header_output[s] != OUTPUTS | attribute_output[s] != OUTPUTS then
      return false;
    end;
  end;
  return true;
end;

-- RESET

procedure reset();
begin
  for s: source_t do
    batches_sent[s] := 0;
    batch_records[s] := 0;
    queue_count[s] := 0;
    room[s] := true;
    credited[s] := true;
    strobed[s] := false;
    pushed[s] := false;
    undefine queue[s];
    header_output[s] := OUTPUTS;
    undefine header_entry[s];
    attribute_output[s] := OUTPUTS;
    undefine attribute_entry[s];
    for o: output_t do
      flit_credit[s][o] := REGION;
      bound_credit[s][o] := BOUNDS;
      sent[s][o] := 0;
    end;
  end;
  first_output := 0;
  for o: output_t do
    priority[o] := 0;
    out_valid[o] := false;
    undefine out_source[o];
    undefine out_flit[o];
    current[o] := 0;
    join_credit[o] := JOIN_DEPTH;
    join_held[o] := 0;
    batch[o] := 0;
    received[o] := 0;
    undefine last_position[o];
    undefine header[o];
    for s: source_t do
      out_strobe[o][s] := false;
      flit_return[o][s] := false;
      bound_return[o][s] := false;
      if VARIANT = 3 then
        region_space[o][s][0] := true;
        region_space[o][s][1] := true;
        bound_space[o][s][0] := true;
        bound_space[o][s][1] := true;
      else
        undefine region_space[o][s];
        undefine bound_space[o][s];
      end;
      region[o][s].fill := 0;
      undefine region[o][s].flit;
      region[o][s].odd := false;
      region[o][s].bounds := 0;
      undefine region[o][s].bound;
    end;
  end;
  undefine expected;
end;

startstate "reset"
begin
  reset();
end;

-- SOURCES
-- A source puts at most one packet a cycle into its input queue, and only
-- if the queue had a free entry at the start of that cycle. An entry that
-- leaves in a cycle takes a packet from the next cycle on. The crossbar
-- sees the packet from the next cycle on.

ruleset s: source_t; packet: offer_t do
  rule "source sends"
    packet != 0 & offer_allowed(s, packet)
  ==>
  var
    e: entry_t;
    b: batch_t;
  begin
    b := batches_sent[s] * SOURCES + s;
    if batch_records[s] = 0 then
      for o: output_t do
        expected[b][o] := 0;
      end;
    end;
    undefine e;
    e.batch := b;
    if packet = 1 then
      e.marker := true;
      e.eob := true;
      for o: output_t do
        e.owed[o] := false;
      end;
    else
      e.marker := false;
      e.eob := packet >= 5;
      e.position := batch_records[s];
      for o: output_t do
        e.owed[o] := ((packet - 2) % 3 + 1) / (o + 1) % 2 = 1;
        if e.owed[o] then expected[b][o] := expected[b][o] + 1; end;
      end;
    end;
    queue[s][queue_count[s]] := e;
    queue_count[s] := queue_count[s] + 1;
    room[s] := false;
    pushed[s] := VARIANT = 4;
    if e.eob then
      batches_sent[s] := batches_sent[s] + 1;
      batch_records[s] := 0;
    else
      batch_records[s] := batch_records[s] + 1;
    end;
  end;
end;

-- JOIN
-- The join frees a record slot at any time, and the reorder buffer sees
-- the credit in the next cycle.

ruleset o: output_t do
  rule "join takes a record"
    join_held[o] > 0
  ==>
  begin
    join_held[o] := join_held[o] - 1;
    join_credit[o] := join_credit[o] + 1;
  end;
end;

-- ONE GCLK CYCLE
-- Every register is computed from its value at the start of the cycle.

rule "cycle"
  !quiet()
==>
var
  offer: array[source_t] of array[output_t] of slot_t;
  leave: array[source_t] of array[index_t] of boolean;
  head_done: array[source_t] of boolean;       -- the first batch end leaves
  end_entry: array[source_t] of slot_t;        -- first entry that ends a batch
  end_passed: array[source_t] of boolean;      -- entries behind it offered
  early_strobe: array[source_t] of boolean;
  strobe: array[source_t] of boolean;
  strobe_batch: array[source_t] of batch_t;
  allocated: array[output_t] of boolean;
  allocated_source: array[output_t] of source_t;
  next_output: array[source_t] of port_t;
  next_entry: array[source_t] of index_t;
  busy: array[output_t] of boolean;
  read: array[output_t] of boolean;
  retire: array[output_t] of boolean;
  f: flit_t;
  e: entry_t;
  o: output_t;
  s: source_t;
  c: source_t;
  i: slot_t;
  kept: 0..QUEUE;
  taken: 0..2;
  leaving: 0..QUEUE;
  wants: 0..OUTPUTS;
  open: 0..BATCH_COUNT+SOURCES;
  passes_credit_wait: boolean;
  passes_output_wait: boolean;
  passes_two: boolean;
  end_waits: boolean;
  behind_end_waits: boolean;
  full_without_credit: boolean;
  leaves_early: boolean;
  leaves_together: boolean;
  passes_leaving_end: boolean;
  one_bound_credit: boolean;
  output_left_idle: boolean;
  moved: boolean;
begin
  -- LEAVING ENTRIES
  -- A record that does not end a batch leaves once every copy is granted,
  -- and its last attribute flit goes in this cycle at the latest. The
  -- first entry that ends a batch leaves in the cycle in which every older
  -- entry leaves: a record once complete, a marker with a boundary credit
  -- at every output. The variant 7 queue lets it go when it is ready.
  for s2: source_t do
    head_done[s2] := false;
    end_entry[s2] := QUEUE;
    for k: index_t do
      if k < queue_count[s2] & end_entry[s2] = QUEUE then
        if queue[s2][k].eob then end_entry[s2] := k; end;
      end;
    end;
    if end_entry[s2] != QUEUE then
      i := end_entry[s2];
      if queue[s2][i].marker then
        head_done[s2] := boundary_credits(s2, 1);
      else
        head_done[s2] := complete(s2, i);
      end;
      if VARIANT != 7 then
        for k: index_t do
          if k < i & !complete(s2, k) then head_done[s2] := false; end;
        end;
      end;
    end;
    for k: index_t do
      leave[s2][k] := false;
      if k < queue_count[s2] then
        leave[s2][k] := complete(s2, k) & !queue[s2][k].eob | k = end_entry[s2] & head_done[s2];
      end;
    end;
    strobe[s2] := head_done[s2];
    undefine strobe_batch[s2];
    if strobe[s2] then strobe_batch[s2] := queue[s2][end_entry[s2]].batch; end;

    -- The offers are registered, so the input unit decides a cycle ahead
    -- whether the batch end leaves, and passes it only if no batch end of
    -- its source left in the cycle before. A marker's credit is then that
    -- of the last cycle, which no strobe has taken since.
    end_passed[s2] := false;
    if end_entry[s2] != QUEUE & (!strobed[s2] | VARIANT = 8) then
      i := end_entry[s2];
      end_passed[s2] := queue[s2][i].marker ? credited[s2] : complete(s2, i);
      for k: index_t do
        if k < i & !complete(s2, k) then end_passed[s2] := false; end;
      end;
    end;
  end;

  -- With VARIANT 2 a batch-ending record at the head strobes with its last
  -- copy's header, and not again when it leaves in the next cycle.
  for s2: source_t do
    early_strobe[s2] := false;
    if VARIANT = 2 & queue_count[s2] > 0 then
      if strobe[s2] & attribute_output[s2] != OUTPUTS then
        if attribute_entry[s2] = 0 then strobe[s2] := false; end;
      end;
      e := queue[s2][0];
      if !e.marker & e.eob & !complete(s2, 0) & header_output[s2] != OUTPUTS then
        if header_entry[s2] = 0 then
          early_strobe[s2] := true;
          for o2: output_t do
            if o2 != header_output[s2] & e.owed[o2] then early_strobe[s2] := false; end;
          end;
          if early_strobe[s2] then
            strobe[s2] := true;
            strobe_batch[s2] := e.batch;
          end;
        end;
      end;
    end;
  end;

  -- ALLOCATION
  -- Matches the offers to the outputs that no grant of this cycle locks
  -- for the next, outputs in turn from first_output, each by round robin,
  -- and one output at most for a source. The grant follows in the next
  -- cycle.
  for s2: source_t do
    next_output[s2] := OUTPUTS;
    undefine next_entry[s2];
    for o2: output_t do
      offer[s2][o2] := offered(s2, o2, end_passed[s2]);
    end;
  end;
  for o2: output_t do
    busy[o2] := granted_now(o2);
    allocated[o2] := false;
    undefine allocated_source[o2];
  end;
  for k: output_t do
    o := (first_output + k) % OUTPUTS;
    if !busy[o] then
      for j: source_t do
        s := (priority[o] + j) % SOURCES;
        if !allocated[o] & next_output[s] = OUTPUTS & requests(s, o, offer[s][o]) then
          allocated[o] := true;
          allocated_source[o] := s;
          next_output[s] := o;
          next_entry[s] := offer[s][o];
        end;
      end;
    end;
  end;

  -- COVERAGE
  passes_credit_wait := false;
  passes_output_wait := false;
  passes_two := false;
  output_left_idle := false;
  one_bound_credit := false;
  for s2: source_t do
    if next_output[s2] != OUTPUTS then
      if next_entry[s2] >= 2 then passes_two := true; end;
      for j: index_t do
        if j < next_entry[s2] then
          for o2: output_t do
            if owes(s2, j, o2) then
              if !region_room(s2, o2) then
                passes_credit_wait := true;
              elsif busy[o2] & header_output[s2] != o2
                    | allocated[o2] & allocated_source[o2] != s2 then
                passes_output_wait := true;
              end;
            end;
          end;
        end;
      end;
    end;
    wants := 0;
    for o2: output_t do
      if !busy[o2] & requests(s2, o2, offer[s2][o2]) then wants := wants + 1; end;
      if offer[s2][o2] != QUEUE & VARIANT = 0 then
        if queue[s2][offer[s2][o2]].eob & region_room(s2, o2)
           & boundary_credits(s2, 1) & !boundary_credits(s2, 2) then
          one_bound_credit := true;
        end;
      end;
    end;
    if wants >= 2 then
      for o2: output_t do
        if !busy[o2] & !allocated[o2] then output_left_idle := true; end;
      end;
    end;
  end;
  end_waits := false;
  behind_end_waits := false;
  full_without_credit := false;
  leaves_early := false;
  leaves_together := false;
  passes_leaving_end := false;
  for s2: source_t do
    i := QUEUE;
    leaving := 0;
    for k: index_t do
      if k < queue_count[s2] then
        if leave[s2][k] then leaving := leaving + 1; end;
        if k > 0 & leave[s2][k] & !leave[s2][0] then leaves_early := true; end;
        alias entry: queue[s2][k] do
          if i != QUEUE then
            for o2: output_t do
              if entry.owed[o2] & !busy[o2] & !allocated[o2] & region_room(s2, o2) then
                behind_end_waits := true;
              end;
            end;
          end;
          if entry.eob & i = QUEUE then
            i := k;
            if k > 0 & complete(s2, k) then end_waits := true; end;
          end;
        end;
      end;
    end;

    -- One header a source a cycle completes one record at most, so at most
    -- one record leaves beside the batch end.
    if leaving >= 3 & VARIANT = 0 then error "three entries of one source leave in one cycle"; end;
    if leaving = 2 & head_done[s2] & end_entry[s2] > 0 then leaves_together := true; end;
    if end_passed[s2] & next_output[s2] != OUTPUTS then
      if next_entry[s2] > end_entry[s2] then passes_leaving_end := true; end;
    end;
    if queue_count[s2] = QUEUE & leaving = 0 & !queue[s2][0].marker then
      for o2: output_t do
        if owes(s2, 0, o2) & flit_credit[s2][o2] = 0 then full_without_credit := true; end;
      end;
    end;
  end;
  cover REACH != 2 | passes_credit_wait "an entry passes an older one that waits for flit credits";
  cover REACH = 0 | passes_output_wait "an entry passes an older one that waits for a busy output";
  cover REACH != 2 | passes_two "an entry passes two older ones";
  cover REACH = 0 | end_waits "a batch end with its copies made waits for an older entry";
  cover REACH = 0 | behind_end_waits "an entry behind a batch end waits with its output idle";
  cover REACH = 0 | full_without_credit "the queue is full and its head has no flit credit";
  cover REACH != 2 | leaves_early "a record leaves ahead of an older entry";
  cover REACH = 0 | leaves_together "a batch end leaves with an older record";
  cover REACH = 0 | passes_leaving_end "an entry behind a batch end is allocated as the batch end leaves";
  cover REACH = 0 | one_bound_credit "a batch-ending PRIM waits with one boundary credit";
  cover REACH = 0 | output_left_idle "an output stays idle while its source takes another";

  -- CROSSBAR CHECKS
  -- A flit that leaves in a strobe's cycle is written ahead of the
  -- boundary, so every flit must belong to its source's open batch.
  for o2: output_t do
    busy[o2] := false;
  end;
  for s2: source_t do
    open := open_batch(s2);
    if header_output[s2] != OUTPUTS then
      o := header_output[s2];
      e := queue[s2][header_entry[s2]];
      if !e.owed[o] then error "copy granted twice"; end;
      if e.batch != open then error "record of a later batch sent before its batch end"; end;
      busy[o] := true;
    end;
    if attribute_output[s2] != OUTPUTS then
      o := attribute_output[s2];
      e := queue[s2][attribute_entry[s2]];
      if e.batch != open then error "record of a later batch sent before its batch end"; end;
      if busy[o] then error "two flits for one output in one cycle"; end;
      busy[o] := true;
      sent[s2][o] := sent[s2][o] + 1;
    end;
  end;
  for s2: source_t do
    if strobe[s2] then
      for o2: output_t do
        if sent[s2][o2] != expected[strobe_batch[s2]][o2] then
          error "batch end strobed before its records left";
        end;
        sent[s2][o2] := 0;
      end;
    end;
  end;

  -- CREDITS
  for s2: source_t do
    credited[s2] := boundary_credits(s2, 1);
    strobed[s2] := strobe[s2];
  end;
  for s2: source_t do
    for o2: output_t do
      taken := 0;
      if header_output[s2] = o2 then taken := 2; end;
      if VARIANT != 3 then
        if flit_credit[s2][o2] + (flit_return[o2][s2] ? 1 : 0) < taken then
          error "flit credit below zero";
        end;
        if flit_credit[s2][o2] + (flit_return[o2][s2] ? 1 : 0) - taken > REGION then
          error "flit credit above its maximum";
        end;
        flit_credit[s2][o2] := flit_credit[s2][o2] + (flit_return[o2][s2] ? 1 : 0) - taken;
        if strobe[s2] & bound_credit[s2][o2] + (bound_return[o2][s2] ? 1 : 0) = 0 then
          error "boundary credit below zero";
        end;
        if bound_credit[s2][o2] + (bound_return[o2][s2] ? 1 : 0) - (strobe[s2] ? 1 : 0) > BOUNDS then
          error "boundary credit above its maximum";
        end;
        bound_credit[s2][o2] := bound_credit[s2][o2] + (bound_return[o2][s2] ? 1 : 0) - (strobe[s2] ? 1 : 0);
      end;
    end;
  end;

  moved := false;
  for s2: source_t do
    if strobe[s2] | next_output[s2] != OUTPUTS | header_output[s2] != OUTPUTS
       | attribute_output[s2] != OUTPUTS then
      moved := true;
    end;
    for k: index_t do
      if leave[s2][k] then moved := true; end;
    end;
  end;
  for o2: output_t do
    if out_valid[o2] then moved := true; end;
    for s2: source_t do
      if out_strobe[o2][s2] | flit_return[o2][s2] | bound_return[o2][s2] then moved := true; end;
    end;
  end;

  -- REORDER BUFFERS
  for o2: output_t do
    -- A write into a full region hits the slot that is unread, or that
    -- is being read in this same cycle.
    if out_valid[o2] then
      if region[o2][out_source[o2]].fill = REGION then
        error "region slot overwritten before it is read";
      end;
    end;

    c := current[o2];
    read[o2] := false;
    retire[o2] := false;
    alias r: region[o2][c] do
      if r.fill > 0 & (r.bounds = 0 | r.bound[0] > 0)
         & (r.odd & VARIANT != 10 | join_credit[o2] > 0) then
        read[o2] := true;
        f := r.flit[0];
        if f.attribute != r.odd then
          error "flit read out of record framing";
        end;
        if !f.attribute then
          if f.batch != batch[o2] then error "record read outside its batch's turn"; end;
          if !isundefined(last_position[o2]) then
            if f.position <= last_position[o2] then error "records of a batch out of link order"; end;
          end;
          header[o2] := f;
          join_credit[o2] := join_credit[o2] - 1;
        else
          if isundefined(header[o2].batch) then error "attribute flit without its header"; end;
          if f.batch != header[o2].batch | f.position != header[o2].position then
            error "attribute flit of another record";
          end;
          undefine header[o2];
          last_position[o2] := f.position;
          received[o2] := received[o2] + 1;
          join_held[o2] := join_held[o2] + 1;
        end;
        for k: 0..REGION-2 do
          r.flit[k] := r.flit[k + 1];
        end;
        undefine r.flit[REGION - 1];
        r.fill := r.fill - 1;
        r.odd := !r.odd;
        for k: 0..BOUNDS-1 do
          if k < r.bounds then r.bound[k] := r.bound[k] - 1; end;
        end;
      end;

      if r.bounds > 0 then
        if r.bound[0] = 0 then
          retire[o2] := true;
          if r.odd then error "batch ends inside a record"; end;
          if received[o2] != expected[batch[o2]][o2] then
            error "batch delivered with missing or extra records";
          end;
          if batch[o2] % SOURCES != c then error "sequencer out of rotation"; end;
          undefine expected[batch[o2]][o2];
          batch[o2] := batch[o2] + 1;
          received[o2] := 0;
          undefine last_position[o2];
          for k: 0..BOUNDS-2 do
            if k + 1 < r.bounds then
              r.bound[k] := r.bound[k + 1];
            else
              undefine r.bound[k];
            end;
          end;
          undefine r.bound[BOUNDS - 1];
          r.bounds := r.bounds - 1;
          current[o2] := (c + 1) % SOURCES;
        end;
      end;
    end;

    -- write, then the boundary after that write
    if out_valid[o2] then
      alias r: region[o2][out_source[o2]] do
        r.flit[r.fill] := out_flit[o2];
        r.fill := r.fill + 1;
      end;
    end;
    for s2: source_t do
      if out_strobe[o2][s2] then
        alias r: region[o2][s2] do
          if r.bounds = BOUNDS then error "boundary queue overflow"; end;
          r.bound[r.bounds] := r.fill;
          r.bounds := r.bounds + 1;
        end;
      end;
    end;

    if read[o2] | retire[o2] then moved := true; end;
    for s2: source_t do
      flit_return[o2][s2] := read[o2] & c = s2;
      bound_return[o2][s2] := retire[o2] & c = s2;
      if VARIANT = 3 then
        -- a register in the reorder buffer, then one in the crossbar
        region_space[o2][s2][1] := region_space[o2][s2][0];
        bound_space[o2][s2][1] := bound_space[o2][s2][0];
        region_space[o2][s2][0] := REGION - region[o2][s2].fill >= 2;
        bound_space[o2][s2][0] := region[o2][s2].bounds < BOUNDS;
      end;
    end;
  end;

  -- CROSSBAR OUTPUT REGISTERS
  for o2: output_t do
    out_valid[o2] := false;
    undefine out_source[o2];
    undefine out_flit[o2];
    for s2: source_t do
      out_strobe[o2][s2] := strobe[s2];
    end;
  end;
  for s2: source_t do
    if attribute_output[s2] != OUTPUTS then
      o := attribute_output[s2];
      out_valid[o] := true;
      out_source[o] := s2;
      out_flit[o].attribute := true;
      out_flit[o].batch := queue[s2][attribute_entry[s2]].batch;
      out_flit[o].position := queue[s2][attribute_entry[s2]].position;
    end;
    if header_output[s2] != OUTPUTS then
      o := header_output[s2];
      out_valid[o] := true;
      out_source[o] := s2;
      out_flit[o].attribute := false;
      out_flit[o].batch := queue[s2][header_entry[s2]].batch;
      out_flit[o].position := queue[s2][header_entry[s2]].position;
      queue[s2][header_entry[s2]].owed[o] := false;
    end;
  end;

  -- GRANT REGISTERS
  for s2: source_t do
    attribute_output[s2] := header_output[s2];
    undefine attribute_entry[s2];
    if header_output[s2] != OUTPUTS then attribute_entry[s2] := header_entry[s2]; end;
    header_output[s2] := next_output[s2];
    undefine header_entry[s2];
    if next_output[s2] != OUTPUTS then
      header_entry[s2] := next_entry[s2];
      priority[next_output[s2]] := (s2 + 1) % SOURCES;
    end;
  end;
  first_output := (first_output + 1) % OUTPUTS;

  -- INPUT QUEUES
  -- Leaving entries close up, oldest first.
  for s2: source_t do
    room[s2] := queue_count[s2] < QUEUE;
    pushed[s2] := false;
    kept := 0;
    for k: index_t do
      if k < queue_count[s2] then
        if leave[s2][k] then
          if header_output[s2] != OUTPUTS & header_entry[s2] = k
             | attribute_output[s2] != OUTPUTS & attribute_entry[s2] = k then
            error "entry leaves while a copy is granted to it";
          end;
        else
          if header_output[s2] != OUTPUTS & header_entry[s2] = k then header_entry[s2] := kept; end;
          if attribute_output[s2] != OUTPUTS & attribute_entry[s2] = k then attribute_entry[s2] := kept; end;
          queue[s2][kept] := queue[s2][k];
          kept := kept + 1;
        end;
      end;
    end;
    for k: index_t do
      if k >= kept then undefine queue[s2][k]; end;
    end;
    queue_count[s2] := kept;
  end;

  -- DEADLOCK
  -- Whether the allocator grants at all does not depend on the first
  -- output, so a cycle in which nothing moves repeats for ever unless a
  -- source or the join acts. Each run sends a bounded number of packets,
  -- so this check finds every state from which the end cannot be reached.
  if !moved then
    for s2: source_t do
      for p: offer_t do
        if p != 0 & offer_allowed(s2, p) then moved := true; end;
      end;
    end;
    for o2: output_t do
      if join_held[o2] > 0 then moved := true; end;
    end;
    if !moved then error "deadlock"; end;
  end;
end;

-- All batches passed every output and the pipeline is quiet. Every
-- credit must be back, then the block starts again from reset.
rule "all delivered"
  quiet()
==>
begin
  for s: source_t do
    for o: output_t do
      if VARIANT != 3 then
        assert flit_credit[s][o] = REGION "flit credit lost";
        assert bound_credit[s][o] = BOUNDS "boundary credit lost";
      end;
    end;
  end;
  reset();
end;

-- PROPERTIES

invariant "sequencer follows the rotation"
  forall o: output_t do batch[o] = BATCH_COUNT | batch[o] % SOURCES = current[o] end;

invariant "credits match space held"
  VARIANT = 3 |
  forall s: source_t do forall o: output_t do
    flit_credit[s][o] + region[o][s].fill + (flit_return[o][s] ? 1 : 0)
      + (out_valid[o] & out_source[o] = s ? 1 : 0)
      + (attribute_output[s] = o ? 1 : 0) = REGION
    & bound_credit[s][o] + region[o][s].bounds + (bound_return[o][s] ? 1 : 0)
      + (out_strobe[o][s] ? 1 : 0) = BOUNDS
  end end;
