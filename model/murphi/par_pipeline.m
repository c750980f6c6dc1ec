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
  -- first; 7 a batch end leaves ahead of older entries; 8 entries behind a
  -- batch end offered in the cycle it leaves
  VARIANT: 0;

  -- 0 any packets; 1 source 1 sends EMPTY, EMPTY, then a PRIM with eob to
  -- output 0, and source 0 a PRIM with eob to output 0 in every batch;
  -- 2 unicast PRIMs to output 0 only; 3 unicast PRIMs to either output,
  -- no EMPTY; 4 as 3, with one PRIM in each batch of source 0
  WORKLOAD: 0;

  -- cases under COVERAGE that the run must reach: 0 none; 1 all but an
  -- entry that passes two, which a queue of two cannot hold; 2 all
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
    dest: mask_t;
    copied: mask_t;                      -- outputs granted so far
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
  -- The queue is kept oldest first, so that a circular queue's rotations
  -- give one state.
  batches_sent: array[source_t] of 0..BATCHES;
  batch_records: array[source_t] of 0..RECORDS;
  queue_count: array[source_t] of 0..QUEUE;
  queue: array[source_t] of array[index_t] of entry_t;
  pushed: array[source_t] of boolean;  -- newest entry in its first cycle

  -- CROSSBAR
  locked: array[output_t] of boolean;
  lock_source: array[output_t] of source_t;
  lock_entry: array[output_t] of index_t;
  priority: array[output_t] of source_t;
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

function boundary_space_everywhere(s: source_t): boolean;
begin
  for o: output_t do
    if VARIANT = 3 then
      if !bound_space[o][s][1] then return false; end;
    else
      if bound_credit[s][o] = 0 then return false; end;
    end;
  end;
  return true;
end;

function region_room(s: source_t; o: output_t): boolean;
begin
  if VARIANT = 3 then
    return region_space[o][s][1];
  else
    return flit_credit[s][o] >= 2;
  end;
end;

-- With VARIANT 4 the newest entry's copy mask still holds the last value
-- of its slot in the entry's first cycle, which reads as every copy made.
function copy_done(s: source_t; i: index_t; o: output_t): boolean;
begin
  if VARIANT = 4 & pushed[s] & i = queue_count[s] - 1 then return true; end;
  return !queue[s][i].dest[o] | queue[s][i].copied[o];
end;

-- Every copy granted, and no attribute flit still waiting at a locked
-- output.
function record_complete(s: source_t; i: index_t; send_attribute: mask_t): boolean;
begin
  for o: output_t do
    if !copy_done(s, i, o) then return false; end;
    if locked[o] & lock_source[o] = s & lock_entry[o] = i & !send_attribute[o] then
      return false;
    end;
  end;
  return true;
end;

-- The oldest entry that names the output and has no copy there yet.
-- Entries behind a batch end are not offered. QUEUE means no entry.
function offered(s: source_t; o: output_t; leaving: boolean): 0..QUEUE;
var
  found: 0..QUEUE;
begin
  found := QUEUE;
  for i: index_t do
    if i < queue_count[s] & (found = QUEUE | VARIANT = 6) then
      alias e: queue[s][i] do
        if !e.marker & !copy_done(s, i, o) then found := i; end;
        if e.eob & VARIANT != 5 & !(VARIANT = 8 & i = 0 & leaving) then
          return found;
        end;
      end;
    end;
  end;
  return found;
end;

function requests(s: source_t; o: output_t; i: 0..QUEUE): boolean;
begin
  if i = QUEUE then return false; end;
  if !region_room(s, o) then return false; end;
  if queue[s][i].eob & VARIANT != 1 & !boundary_space_everywhere(s) then return false; end;
  return true;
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
  if offer = 0 then return true; end;
  if queue_count[s] = QUEUE | batches_sent[s] = BATCHES then return false; end;
  if offer >= 2 & batch_records[s] = RECORDS then return false; end;
  if WORKLOAD = 1 then
    if s = 1 & batches_sent[s] < 2 then return offer = 1; end;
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
    if batch[o] != BATCH_COUNT | out_valid[o] | locked[o] | join_held[o] != 0 then return false; end;
    for s: source_t do
      if flit_return[o][s] | bound_return[o][s] | out_strobe[o][s] then return false; end;
    end;
  end;
  for s: source_t do
    if queue_count[s] != 0 then return false; end;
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
    pushed[s] := false;
    undefine queue[s];
    for o: output_t do
      flit_credit[s][o] := REGION;
      bound_credit[s][o] := BOUNDS;
      sent[s][o] := 0;
    end;
  end;
  for o: output_t do
    locked[o] := false;
    undefine lock_source[o];
    undefine lock_entry[o];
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
-- A source puts at most one packet a cycle into its input queue, and the
-- crossbar sees it from the next cycle on.

ruleset s: source_t; offer: offer_t do
  rule "source offers"
    offer != 0 & !pushed[s] & offer_allowed(s, offer)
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
    if offer = 1 then
      e.marker := true;
      e.eob := true;
    else
      e.marker := false;
      e.eob := offer >= 5;
      e.position := batch_records[s];
      for o: output_t do
        e.dest[o] := ((offer - 2) % 3 + 1) / (o + 1) % 2 = 1;
        e.copied[o] := false;
        if e.dest[o] then expected[b][o] := expected[b][o] + 1; end;
      end;
    end;
    queue[s][queue_count[s]] := e;
    queue_count[s] := queue_count[s] + 1;
    pushed[s] := true;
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
  send_attribute: mask_t;
  grant: array[output_t] of boolean;
  grant_source: array[output_t] of source_t;
  grant_entry: array[output_t] of index_t;
  leave: array[source_t] of 0..QUEUE;     -- entry that leaves, QUEUE for none
  strobe: array[source_t] of boolean;
  strobe_batch: array[source_t] of batch_t;
  completed: boolean;
  read: array[output_t] of boolean;
  retire: array[output_t] of boolean;
  f: flit_t;
  e: entry_t;
  s: source_t;
  c: source_t;
  i: 0..QUEUE;
  taken: 0..2;
  passes_credit_wait: boolean;
  passes_output_wait: boolean;
  passes_two: boolean;
  end_waits: boolean;
  behind_end_waits: boolean;
  full_without_credit: boolean;
begin
  -- LOCKED OUTPUTS
  -- A locked output sends the attribute flit of the entry it granted last
  -- cycle. Without the credit check at request, an attribute flit carrying
  -- eob waits there for a boundary credit at every output.
  for o: output_t do
    send_attribute[o] := false;
    if locked[o] then
      s := lock_source[o];
      send_attribute[o] := !(VARIANT = 1 & queue[s][lock_entry[o]].eob & !boundary_space_everywhere(s));
    end;
  end;

  -- LEAVING ENTRIES
  -- Only the head leaves: a record once its last attribute flit leaves, a
  -- marker with a boundary credit at every output. The variant 7 queue lets
  -- the window's batch end go first when it is ready.
  for s2: source_t do
    leave[s2] := QUEUE;
    if queue_count[s2] > 0 then
      if queue[s2][0].marker then
        if boundary_space_everywhere(s2) then leave[s2] := 0; end;
      else
        if record_complete(s2, 0, send_attribute) then leave[s2] := 0; end;
      end;
      if VARIANT = 7 then
        for k: index_t do
          if k < queue_count[s2] & leave[s2] = QUEUE then
            if queue[s2][k].eob then
              if queue[s2][k].marker & boundary_space_everywhere(s2)
                 | !queue[s2][k].marker & record_complete(s2, k, send_attribute) then
                leave[s2] := k;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- ARBITRATION
  for o: output_t do
    grant[o] := false;
    undefine grant_source[o];
    undefine grant_entry[o];
    if !locked[o] then
      for k: source_t do
        s := (priority[o] + k) % SOURCES;
        i := offered(s, o, leave[s] = 0);
        if !grant[o] & requests(s, o, i) then
          grant[o] := true;
          grant_source[o] := s;
          grant_entry[o] := i;
        end;
      end;
    end;
  end;

  -- COVERAGE
  passes_credit_wait := false;
  passes_output_wait := false;
  passes_two := false;
  for o: output_t do
    if grant[o] then
      s := grant_source[o];
      if grant_entry[o] >= 2 then passes_two := true; end;
      for j: index_t do
        if j < grant_entry[o] then
          for o2: output_t do
            if !queue[s][j].marker & !copy_done(s, j, o2) then
              if flit_credit[s][o2] < 2 then
                passes_credit_wait := true;
              elsif locked[o2] & lock_source[o2] != s | grant[o2] & grant_source[o2] != s then
                passes_output_wait := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  end_waits := false;
  behind_end_waits := false;
  full_without_credit := false;
  for s2: source_t do
    i := QUEUE;
    for k: index_t do
      if k < queue_count[s2] then
        alias entry: queue[s2][k] do
          if i != QUEUE & !entry.marker then
            for o: output_t do
              if entry.dest[o] & !locked[o] & !grant[o] & region_room(s2, o) then
                behind_end_waits := true;
              end;
            end;
          end;
          if entry.eob & i = QUEUE then
            i := k;
            if k > 0 & !entry.marker & record_complete(s2, k, send_attribute) then end_waits := true; end;
          end;
        end;
      end;
    end;
    if queue_count[s2] = QUEUE & leave[s2] = QUEUE & !queue[s2][0].marker then
      for o: output_t do
        if !copy_done(s2, 0, o) & flit_credit[s2][o] = 0 then full_without_credit := true; end;
      end;
    end;
  end;
  cover REACH = 0 | passes_credit_wait "an entry passes an older one that waits for flit credits";
  cover REACH = 0 | passes_output_wait "an entry passes an older one that waits for a busy output";
  cover REACH != 2 | passes_two "an entry passes two older ones";
  cover REACH = 0 | end_waits "a batch end with its copies made waits for an older entry";
  cover REACH = 0 | behind_end_waits "an entry behind a batch end waits with its output idle";
  cover REACH = 0 | full_without_credit "the queue is full and its head has no flit credit";

  -- STROBES
  -- With VARIANT 2 a batch-ending record at the head strobes with its last
  -- copy's header, and not again when it leaves.
  for s2: source_t do
    strobe[s2] := false;
    undefine strobe_batch[s2];
    if leave[s2] != QUEUE then
      e := queue[s2][leave[s2]];
      strobe[s2] := e.eob;
      if VARIANT = 2 & !e.marker then
        for o: output_t do
          if locked[o] & lock_source[o] = s2 & lock_entry[o] = leave[s2] then
            strobe[s2] := false;
          end;
        end;
      end;
      if strobe[s2] then strobe_batch[s2] := e.batch; end;
    end;
    if VARIANT = 2 & queue_count[s2] > 0 then
      e := queue[s2][0];
      if !e.marker & e.eob & !record_complete(s2, 0, send_attribute) then
        completed := true;
        for o: output_t do
          if !copy_done(s2, 0, o) & !(grant[o] & grant_source[o] = s2 & grant_entry[o] = 0) then
            completed := false;
          end;
        end;
        if completed then
          strobe[s2] := true;
          strobe_batch[s2] := e.batch;
        end;
      end;
    end;
  end;

  -- CROSSBAR CHECKS
  -- A flit that leaves in a strobe's cycle is written ahead of the
  -- boundary, so every flit must belong to its source's open batch.
  for o: output_t do
    if send_attribute[o] | grant[o] then
      if send_attribute[o] then
        s := lock_source[o];
        e := queue[s][lock_entry[o]];
      else
        s := grant_source[o];
        e := queue[s][grant_entry[o]];
      end;
      if e.batch != open_batch(s) then
        error "record of a later batch sent before its batch end";
      end;
      if send_attribute[o] then sent[s][o] := sent[s][o] + 1; end;
    end;
  end;
  for s2: source_t do
    if strobe[s2] then
      for o: output_t do
        if sent[s2][o] != expected[strobe_batch[s2]][o] then
          error "batch end strobed before its records left";
        end;
        sent[s2][o] := 0;
      end;
    end;
  end;

  -- CREDITS
  for s2: source_t do
    for o: output_t do
      taken := 0;
      if grant[o] & grant_source[o] = s2 then taken := 2; end;
      if VARIANT != 3 then
        if flit_credit[s2][o] + (flit_return[o][s2] ? 1 : 0) < taken then
          error "flit credit below zero";
        end;
        if flit_credit[s2][o] + (flit_return[o][s2] ? 1 : 0) - taken > REGION then
          error "flit credit above its maximum";
        end;
        flit_credit[s2][o] := flit_credit[s2][o] + (flit_return[o][s2] ? 1 : 0) - taken;
        if strobe[s2] & bound_credit[s2][o] + (bound_return[o][s2] ? 1 : 0) = 0 then
          error "boundary credit below zero";
        end;
        if bound_credit[s2][o] + (bound_return[o][s2] ? 1 : 0) - (strobe[s2] ? 1 : 0) > BOUNDS then
          error "boundary credit above its maximum";
        end;
        bound_credit[s2][o] := bound_credit[s2][o] + (bound_return[o][s2] ? 1 : 0) - (strobe[s2] ? 1 : 0);
      end;
    end;
  end;

  -- REORDER BUFFERS
  for o: output_t do
    -- A write into a full region hits the slot that is unread, or that
    -- is being read in this same cycle.
    if out_valid[o] then
      if region[o][out_source[o]].fill = REGION then
        error "region slot overwritten before it is read";
      end;
    end;

    c := current[o];
    read[o] := false;
    retire[o] := false;
    alias r: region[o][c] do
      if r.fill > 0 & (r.bounds = 0 | r.bound[0] > 0) & (r.odd | join_credit[o] > 0) then
        read[o] := true;
        f := r.flit[0];
        if f.attribute != r.odd then
          error "flit read out of record framing";
        end;
        if !f.attribute then
          if f.batch != batch[o] then error "record read outside its batch's turn"; end;
          if !isundefined(last_position[o]) then
            if f.position <= last_position[o] then error "records of a batch out of link order"; end;
          end;
          header[o] := f;
          join_credit[o] := join_credit[o] - 1;
        else
          if isundefined(header[o].batch) then error "attribute flit without its header"; end;
          if f.batch != header[o].batch | f.position != header[o].position then
            error "attribute flit of another record";
          end;
          undefine header[o];
          last_position[o] := f.position;
          received[o] := received[o] + 1;
          join_held[o] := join_held[o] + 1;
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
          retire[o] := true;
          if r.odd then error "batch ends inside a record"; end;
          if received[o] != expected[batch[o]][o] then
            error "batch delivered with missing or extra records";
          end;
          if batch[o] % SOURCES != c then error "sequencer out of rotation"; end;
          undefine expected[batch[o]][o];
          batch[o] := batch[o] + 1;
          received[o] := 0;
          undefine last_position[o];
          for k: 0..BOUNDS-2 do
            if k + 1 < r.bounds then
              r.bound[k] := r.bound[k + 1];
            else
              undefine r.bound[k];
            end;
          end;
          undefine r.bound[BOUNDS - 1];
          r.bounds := r.bounds - 1;
          current[o] := (c + 1) % SOURCES;
        end;
      end;
    end;

    -- write, then the boundary after that write
    if out_valid[o] then
      alias r: region[o][out_source[o]] do
        r.flit[r.fill] := out_flit[o];
        r.fill := r.fill + 1;
      end;
    end;
    for s2: source_t do
      if out_strobe[o][s2] then
        alias r: region[o][s2] do
          if r.bounds = BOUNDS then error "boundary queue overflow"; end;
          r.bound[r.bounds] := r.fill;
          r.bounds := r.bounds + 1;
        end;
      end;
    end;

    for s2: source_t do
      flit_return[o][s2] := read[o] & c = s2;
      bound_return[o][s2] := retire[o] & c = s2;
      if VARIANT = 3 then
        -- a register in the reorder buffer, then one in the crossbar
        region_space[o][s2][1] := region_space[o][s2][0];
        bound_space[o][s2][1] := bound_space[o][s2][0];
        region_space[o][s2][0] := REGION - region[o][s2].fill >= 2;
        bound_space[o][s2][0] := region[o][s2].bounds < BOUNDS;
      end;
    end;
  end;

  -- CROSSBAR OUTPUT REGISTERS
  for o: output_t do
    out_valid[o] := send_attribute[o] | grant[o];
    undefine out_source[o];
    undefine out_flit[o];
    if send_attribute[o] then
      s := lock_source[o];
      out_source[o] := s;
      out_flit[o].attribute := true;
      out_flit[o].batch := queue[s][lock_entry[o]].batch;
      out_flit[o].position := queue[s][lock_entry[o]].position;
      locked[o] := false;
      undefine lock_source[o];
      undefine lock_entry[o];
    end;
    if grant[o] then
      s := grant_source[o];
      out_source[o] := s;
      out_flit[o].attribute := false;
      out_flit[o].batch := queue[s][grant_entry[o]].batch;
      out_flit[o].position := queue[s][grant_entry[o]].position;
      locked[o] := true;
      lock_source[o] := s;
      lock_entry[o] := grant_entry[o];
      queue[s][grant_entry[o]].copied[o] := true;
      priority[o] := (s + 1) % SOURCES;
    end;
    for s2: source_t do
      out_strobe[o][s2] := strobe[s2];
    end;
  end;

  -- INPUT QUEUES
  for s2: source_t do
    pushed[s2] := false;
    i := leave[s2];
    if i != QUEUE then
      for k: index_t do
        if k >= i & k < QUEUE - 1 then
          queue[s2][k] := queue[s2][k + 1];
        end;
      end;
      undefine queue[s2][QUEUE - 1];
      queue_count[s2] := queue_count[s2] - 1;
      for o: output_t do
        if locked[o] & lock_source[o] = s2 then
          if lock_entry[o] = i then error "entry leaves while a copy is locked to it"; end;
          if lock_entry[o] > i then lock_entry[o] := lock_entry[o] - 1; end;
        end;
      end;
    end;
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
      + (locked[o] & lock_source[o] = s ? 1 : 0) = REGION
    & bound_credit[s][o] + region[o][s].bounds + (bound_return[o][s] ? 1 : 0)
      + (out_strobe[o][s] ? 1 : 0) = BOUNDS
  end end;

liveness "every batch is delivered"
  quiet();
