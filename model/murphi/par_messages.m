const
  SOURCES: 2;
  OUTPUTS: 2;
  REGION: 4;               -- flits a region holds, and flit credits
  BOUNDS: 2;               -- boundary queue entries, and boundary credits
  QUEUE: 2;                -- input queue entries
  DESCRIPTORS: 2;          -- raster descriptor queue of a bank writer
  RING: 2;                 -- bank slots
  BANKS: 1;                -- outputs with a bank writer and raster; the
                           -- others take every record at once
  BATCHES: 1;              -- batches each source sends
  PACKETS: 2;              -- records a batch holds at most
  BATCH_COUNT: SOURCES * BATCHES;
  UNICAST: 0;              -- 1 unicast PRIMs only, one in each batch of
                           -- source 0, and no batch without one
  REACH: 0;                -- 1 the cases under COVERAGE must be reached

  -- 0 the plan; 1 a batch end without record takes no boundary credit;
  -- 2 the bank writer counts a free while every slot is free; 3 the
  -- youngest entry for an output taken first; 4 entries behind a batch end
  -- offered
  VARIANT: 0;

type
  source_t: 0..SOURCES-1;
  output_t: 0..OUTPUTS-1;
  batch_t: 0..BATCH_COUNT-1;
  progress_t: 0..BATCH_COUNT;
  position_t: 0..PACKETS-1;
  fill_t: 0..REGION;
  slot_t: 0..RING-1;
  index_t: 0..QUEUE-1;
  mask_t: array[output_t] of boolean;
  record_dest_t: 1..3;     -- dest mask of a PRIM that is not dropped

  tag_t: record
    batch: batch_t;
    position: position_t;
  end;

  flit_t: record
    attribute: boolean;
    tag: tag_t;
  end;

  entry_t: record
    marker: boolean;
    eob: boolean;
    dest: mask_t;
    copied: mask_t;        -- outputs copied so far
    tag: tag_t;
  end;

  region_t: record
    fill: fill_t;
    flit: array[0..REGION-1] of flit_t;
    bounds: 0..BOUNDS;
    bound: array[0..BOUNDS-1] of fill_t;
  end;

  slot_state_t: enum { free, written, held };

var
  -- SOURCES AND INPUT UNITS
  batches_sent: array[source_t] of 0..BATCHES;
  batch_packets: array[source_t] of 0..PACKETS;
  queue_count: array[source_t] of 0..QUEUE;
  queue: array[source_t] of array[index_t] of entry_t;

  -- CROSSBAR
  flit_credit: array[source_t] of array[output_t] of fill_t;
  bound_credit: array[source_t] of array[output_t] of 0..BOUNDS;
  -- credits on their way back, taken by the crossbar at any later time
  flit_return: array[output_t] of array[source_t] of 0..REGION/2;  -- records read
  bound_return: array[output_t] of array[source_t] of 0..BOUNDS;

  -- REORDER BUFFERS
  region: array[output_t] of array[source_t] of region_t;
  current: array[output_t] of source_t;

  -- BANK WRITERS
  bank: array[output_t] of array[slot_t] of tag_t;
  write_slot: array[output_t] of slot_t;
  free_count: array[output_t] of 0..RING+1;
  descriptor_count: array[output_t] of 0..DESCRIPTORS;
  descriptor: array[output_t] of array[0..DESCRIPTORS-1] of record
    slot: slot_t;
    tag: tag_t;
  end;

  -- RASTERS
  slots_held: array[output_t] of 0..RING;
  oldest: array[output_t] of slot_t;

  -- CHECKER
  expected: array[batch_t] of array[output_t] of 0..PACKETS;
  batch: array[output_t] of progress_t;
  received: array[output_t] of 0..PACKETS;
  last_position: array[output_t] of position_t;
  delivered: array[output_t] of tag_t;     -- last record the raster took
  slot_state: array[output_t] of array[slot_t] of slot_state_t;

-- FUNCTIONS

function boundary_credits(s: source_t; n: 1..BOUNDS): boolean;
begin
  for o: output_t do
    if bound_credit[s][o] < n then return false; end;
  end;
  return true;
end;

-- The oldest entry that names the output and has no copy there yet.
-- Entries behind a batch end are not offered. QUEUE means no entry.
function offered(s: source_t; o: output_t): 0..QUEUE;
var
  found: 0..QUEUE;
begin
  found := QUEUE;
  for i: index_t do
    if i < queue_count[s] & (found = QUEUE | VARIANT = 3) then
      alias e: queue[s][i] do
        if !e.marker & e.dest[o] & !e.copied[o] then found := i; end;
        if e.eob & VARIANT != 4 then return found; end;
      end;
    end;
  end;
  return found;
end;

function can_grant(s: source_t; o: output_t): boolean;
var
  i: 0..QUEUE;
begin
  i := offered(s, o);
  if i = QUEUE then return false; end;
  if flit_credit[s][o] < 2 then return false; end;
  if queue[s][i].eob & !boundary_credits(s, 2) then return false; end;
  return true;
end;

function record_complete(e: entry_t): boolean;
begin
  if e.marker then return false; end;
  for o: output_t do
    if e.dest[o] & !e.copied[o] then return false; end;
  end;
  return true;
end;

function can_read(o: output_t): boolean;
begin
  alias r: region[o][current[o]] do
    if r.fill = 0 then return false; end;
    if o < BANKS & (free_count[o] = 0 | descriptor_count[o] = DESCRIPTORS) then return false; end;
    if r.bounds > 0 then
      if r.bound[0] = 0 then return false; end;
    end;
    return true;
  end;
end;

function can_retire(o: output_t): boolean;
begin
  alias r: region[o][current[o]] do
    if r.bounds = 0 then return false; end;
    return r.bound[0] = 0;
  end;
end;

function free_slots(o: output_t): 0..RING;
var
  n: 0..RING;
begin
  n := 0;
  for k: slot_t do
    if slot_state[o][k] = free then n := n + 1; end;
  end;
  return n;
end;

function before(a: tag_t; b: tag_t): boolean;
begin
  return a.batch < b.batch | a.batch = b.batch & a.position < b.position;
end;

function quiet(): boolean;
begin
  for s: source_t do
    if batches_sent[s] != BATCHES | queue_count[s] != 0 then return false; end;
  end;
  for o: output_t do
    if batch[o] != BATCH_COUNT then return false; end;
    if descriptor_count[o] != 0 | slots_held[o] != 0 then return false; end;
    for s: source_t do
      if flit_return[o][s] != 0 | bound_return[o][s] != 0 then return false; end;
    end;
  end;
  return true;
end;

procedure write_record(o: output_t; s: source_t; t: tag_t);
begin
  alias r: region[o][s] do
    if r.fill > REGION - 2 then error "region slot overwritten before it is read"; end;
    r.flit[r.fill].attribute := false;
    r.flit[r.fill].tag := t;
    r.flit[r.fill + 1].attribute := true;
    r.flit[r.fill + 1].tag := t;
    r.fill := r.fill + 2;
  end;
end;

-- Take an entry out of the queue and, at a batch end, put the boundary
-- into every output's queue after the flits already written.
procedure pop(s: source_t; i: index_t; batch_end: boolean; credit: boolean);
begin
  if batch_end then
    for o: output_t do
      if credit then
        if bound_credit[s][o] = 0 then error "boundary credit below zero"; end;
        bound_credit[s][o] := bound_credit[s][o] - 1;
      end;
      alias r: region[o][s] do
        if r.bounds = BOUNDS then error "boundary queue overflow"; end;
        r.bound[r.bounds] := r.fill;
        r.bounds := r.bounds + 1;
      end;
    end;
  end;
  for k: index_t do
    if k >= i & k < QUEUE - 1 then
      queue[s][k] := queue[s][k + 1];
    end;
  end;
  undefine queue[s][QUEUE - 1];
  queue_count[s] := queue_count[s] - 1;
end;

-- A record that does not end its batch leaves once every copy is made,
-- wherever it stands. A record that ends its batch leaves only as the
-- head, so it may leave in the step in which the last older entry leaves.
procedure leave_complete(s: source_t);
var
  i: 0..QUEUE;
begin
  i := 0;
  while i < queue_count[s] do
    if record_complete(queue[s][i]) & !queue[s][i].eob then
      pop(s, i, false, true);
    else
      i := i + 1;
    end;
  end;
  while queue_count[s] > 0 & record_complete(queue[s][0]) do
    pop(s, 0, queue[s][0].eob, true);
  end;
end;

procedure push_record(s: source_t; d: record_dest_t; eob: boolean);
var
  b: batch_t;
begin
  b := batches_sent[s] * SOURCES + s;
  alias e: queue[s][queue_count[s]] do
    e.marker := false;
    e.eob := eob;
    for o: output_t do
      e.dest[o] := (d / (o + 1)) % 2 = 1;
      e.copied[o] := false;
      if e.dest[o] then expected[b][o] := expected[b][o] + 1; end;
    end;
    e.tag.batch := b;
    e.tag.position := batch_packets[s] - 1;
  end;
  queue_count[s] := queue_count[s] + 1;
end;

procedure push_marker(s: source_t);
begin
  queue[s][queue_count[s]].marker := true;
  queue[s][queue_count[s]].eob := true;
  queue_count[s] := queue_count[s] + 1;
end;

procedure open_batch(s: source_t);
begin
  if batch_packets[s] = 0 then
    for o: output_t do
      expected[batches_sent[s] * SOURCES + s][o] := 0;
    end;
  end;
end;

procedure close_batch(s: source_t);
begin
  batches_sent[s] := batches_sent[s] + 1;
  batch_packets[s] := 0;
end;

-- A record is written to the oldest free slot, and its raster descriptor
-- is queued behind the write.
procedure bank_write(o: output_t; t: tag_t);
var
  k: slot_t;
begin
  k := write_slot[o];
  if slot_state[o][k] != free then error "bank slot overwritten while the raster holds it"; end;
  bank[o][k] := t;
  slot_state[o][k] := written;
  descriptor[o][descriptor_count[o]].slot := k;
  descriptor[o][descriptor_count[o]].tag := t;
  descriptor_count[o] := descriptor_count[o] + 1;
  write_slot[o] := (k + 1) % RING;
  free_count[o] := free_count[o] - 1;
end;

-- RESET

procedure reset();
begin
  for s: source_t do
    batches_sent[s] := 0;
    batch_packets[s] := 0;
    queue_count[s] := 0;
    undefine queue[s];
    for o: output_t do
      flit_credit[s][o] := REGION;
      bound_credit[s][o] := BOUNDS;
    end;
  end;
  for o: output_t do
    current[o] := 0;
    undefine bank[o];
    write_slot[o] := 0;
    free_count[o] := RING;
    descriptor_count[o] := 0;
    undefine descriptor[o];
    slots_held[o] := 0;
    oldest[o] := 0;
    batch[o] := 0;
    received[o] := 0;
    undefine last_position[o];
    undefine delivered[o];
    for s: source_t do
      flit_return[o][s] := 0;
      bound_return[o][s] := 0;
      region[o][s].fill := 0;
      undefine region[o][s].flit;
      region[o][s].bounds := 0;
      undefine region[o][s].bound;
    end;
    for k: slot_t do
      slot_state[o][k] := free;
    end;
  end;
  undefine expected;
end;

startstate "reset"
begin
  reset();
end;

-- LINKS AND INPUT UNITS
-- A PRIM enters the input queue when its attribute flit arrives, so its two
-- flits are one step here. The link stalls while the input queue is full.

ruleset s: source_t; d: record_dest_t; eob: boolean do
  rule "PRIM"
    batches_sent[s] < BATCHES & batch_packets[s] < PACKETS & queue_count[s] < QUEUE
    & (UNICAST = 0 | d != 3 & (eob | batch_packets[s] + 1 < PACKETS) & (s = 1 | eob))
  ==>
  begin
    open_batch(s);
    batch_packets[s] := batch_packets[s] + 1;
    push_record(s, d, eob);
    if eob then close_batch(s); end;
  end;
end;

-- EMPTY with or without eob, and STATE, a reserved type or a PRIM with a
-- zero mask carrying eob, all end the batch with the same marker. Without
-- eob the last three leave nothing in the input queue.
ruleset s: source_t do
  rule "batch end without record"
    batches_sent[s] < BATCHES & queue_count[s] < QUEUE & UNICAST = 0
  ==>
  begin
    open_batch(s);
    push_marker(s);
    close_batch(s);
  end;
end;

-- CROSSBAR
-- A copy is granted with its two flits. The reorder buffer writes every
-- crossbar beat without backpressure, so the copy lands in its region in
-- the same step.

ruleset s: source_t; o: output_t do
  rule "copy"
    can_grant(s, o)
  ==>
  var
    i: index_t;
    k: 0..QUEUE;
    passes_credit_wait: boolean;
    one_bound_credit: boolean;
  begin
    i := offered(s, o);

    -- COVERAGE
    passes_credit_wait := false;
    for j: index_t do
      if j < i then
        for o2: output_t do
          if !queue[s][j].marker & queue[s][j].dest[o2] & !queue[s][j].copied[o2]
             & flit_credit[s][o2] < 2 then
            passes_credit_wait := true;
          end;
        end;
      end;
    end;
    cover REACH = 0 | passes_credit_wait "an entry passes an older one that waits for flit credits";
    one_bound_credit := false;
    for s2: source_t do
      for o2: output_t do
        k := offered(s2, o2);
        if k != QUEUE then
          if queue[s2][k].eob & flit_credit[s2][o2] >= 2
             & boundary_credits(s2, 1) & !boundary_credits(s2, 2) then
            one_bound_credit := true;
          end;
        end;
      end;
    end;
    cover REACH = 0 | one_bound_credit "a batch-ending PRIM waits with one boundary credit";

    flit_credit[s][o] := flit_credit[s][o] - 2;
    queue[s][i].copied[o] := true;
    write_record(o, s, queue[s][i].tag);
    cover REACH = 0 | i > 0 & queue[s][i].eob & record_complete(queue[s][i])
      "a batch end with its copies made waits for an older entry";
    cover REACH = 0 | i > 0 & !queue[s][i].eob & record_complete(queue[s][i])
      "a record leaves ahead of an older entry";
    leave_complete(s);
  end;
end;

ruleset s: source_t do
  rule "batch-end marker"
    queue_count[s] > 0 & (VARIANT = 1 | boundary_credits(s, 1))
    & queue[s][0].marker
  ==>
  begin
    pop(s, 0, true, VARIANT != 1);
    leave_complete(s);
  end;
end;

ruleset o: output_t; s: source_t do
  rule "flit credits return"
    flit_return[o][s] > 0
  ==>
  begin
    flit_return[o][s] := flit_return[o][s] - 1;
    if flit_credit[s][o] > REGION - 2 then error "flit credit above its maximum"; end;
    flit_credit[s][o] := flit_credit[s][o] + 2;
  end;

  rule "boundary credit returns"
    bound_return[o][s] > 0
  ==>
  begin
    bound_return[o][s] := bound_return[o][s] - 1;
    if bound_credit[s][o] = BOUNDS then error "boundary credit above its maximum"; end;
    bound_credit[s][o] := bound_credit[s][o] + 1;
  end;
end;

-- REORDER BUFFERS
-- A record's two flits are read together, and their credits go back in
-- one message. The join is left out, so the record goes straight to the
-- bank writer, and the read waits for a free slot and descriptor space.

ruleset o: output_t do
  rule "read record"
    can_read(o)
  ==>
  var
    c: source_t;
  begin
    c := current[o];
    alias r: region[o][c] do
      if r.flit[0].attribute | !r.flit[1].attribute | r.flit[0].tag != r.flit[1].tag then
        error "flit read out of record framing";
      end;
      alias t: r.flit[0].tag do
        if t.batch != batch[o] then error "record read outside its batch's turn"; end;
        if !isundefined(last_position[o]) then
          if t.position <= last_position[o] then error "records of a batch out of link order"; end;
        end;
        last_position[o] := t.position;
        if o < BANKS then bank_write(o, t); end;
      end;
      received[o] := received[o] + 1;

      for i: 0..REGION-3 do
        r.flit[i] := r.flit[i + 2];
      end;
      undefine r.flit[REGION - 2];
      undefine r.flit[REGION - 1];
      r.fill := r.fill - 2;
      for i: 0..BOUNDS-1 do
        if i < r.bounds then r.bound[i] := r.bound[i] - 2; end;
      end;
      flit_return[o][c] := flit_return[o][c] + 1;
    end;
  end;

  rule "retire boundary"
    can_retire(o)
  ==>
  var
    c: source_t;
  begin
    c := current[o];
    alias r: region[o][c] do
      if received[o] != expected[batch[o]][o] then
        error "batch delivered with missing or extra records";
      end;
      if batch[o] % SOURCES != c then error "sequencer out of rotation"; end;
      undefine expected[batch[o]][o];
      batch[o] := batch[o] + 1;
      received[o] := 0;
      undefine last_position[o];
      for i: 0..BOUNDS-2 do
        if i + 1 < r.bounds then
          r.bound[i] := r.bound[i + 1];
        else
          undefine r.bound[i];
        end;
      end;
      undefine r.bound[BOUNDS - 1];
      r.bounds := r.bounds - 1;
      bound_return[o][c] := bound_return[o][c] + 1;
      current[o] := (c + 1) % SOURCES;
    end;
  end;

-- RASTER

  rule "raster takes descriptor"
    descriptor_count[o] > 0
  ==>
  var
    k: slot_t;
  begin
    k := descriptor[o][0].slot;
    if slot_state[o][k] != written | bank[o][k] != descriptor[o][0].tag then
      error "descriptor names a slot without its record";
    end;
    if !isundefined(delivered[o].batch) then
      if !before(delivered[o], descriptor[o][0].tag) then error "raster receives records out of order"; end;
    end;
    delivered[o] := descriptor[o][0].tag;
    if k != (oldest[o] + slots_held[o]) % RING then error "descriptor names a slot out of ring order"; end;
    slot_state[o][k] := held;
    slots_held[o] := slots_held[o] + 1;
    for i: 0..DESCRIPTORS-2 do
      descriptor[o][i] := descriptor[o][i + 1];
    end;
    undefine descriptor[o][DESCRIPTORS - 1];
    descriptor_count[o] := descriptor_count[o] - 1;
  end;

  rule "raster frees oldest slot"
    slots_held[o] > 0
  ==>
  begin
    if slot_state[o][oldest[o]] != held then error "raster frees a slot it does not hold"; end;
    slot_state[o][oldest[o]] := free;
    undefine bank[o][oldest[o]];
    oldest[o] := (oldest[o] + 1) % RING;
    slots_held[o] := slots_held[o] - 1;
    if free_count[o] = RING then error "free slot count above its maximum"; end;
    free_count[o] := free_count[o] + 1;
  end;

  -- a free with every slot free is dropped
  rule "raster frees with nothing held"
    o < BANKS & slots_held[o] = 0 & free_count[o] = RING
  ==>
  begin
    if VARIANT = 2 then
      free_count[o] := RING + 1;
    end;
  end;
end;

-- All batches passed every output and every message has arrived. Every
-- credit and slot must be back, then the block starts again from reset.
rule "all delivered"
  quiet()
==>
begin
  for o: output_t do
    assert free_count[o] = RING "bank slot lost";
    for s: source_t do
      assert flit_credit[s][o] = REGION "flit credit lost";
      assert bound_credit[s][o] = BOUNDS "boundary credit lost";
    end;
  end;
  reset();
end;

-- PROPERTIES

invariant "sequencer follows the rotation"
  forall o: output_t do batch[o] = BATCH_COUNT | batch[o] % SOURCES = current[o] end;

invariant "credits match space held"
  VARIANT != 0 |
  forall s: source_t do forall o: output_t do
    flit_credit[s][o] + region[o][s].fill + 2 * flit_return[o][s] = REGION
    & bound_credit[s][o] + region[o][s].bounds + bound_return[o][s] = BOUNDS
  end end;

invariant "boundaries fall between records"
  forall o: output_t do forall s: source_t do forall i: 0..BOUNDS-1 do
    i >= region[o][s].bounds | region[o][s].bound[i] % 2 = 0
  end end end;

invariant "free slot count matches the ring"
  VARIANT != 0 |
  forall o: output_t do free_count[o] = free_slots(o) end;

liveness "every batch is delivered"
  quiet();
