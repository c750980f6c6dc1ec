Compiegne-PAR ordering model
============================

Each raster must receive its records in API order although four sources
send them at their own pace. The order is kept by a small protocol between
the input units, the crossbar and the reorder buffers.

A source's input queue holds up to ``QUEUE_DEPTH`` whole packets (records
and batch-end markers) in link order, and each entry keeps the outputs that
still wait for its copy. For each output the crossbar takes from each
source the oldest entry that names the output and has no copy there yet.
It looks no further than the first entry that ends a batch (a marker, or a
PRIM whose attribute flit carries ``eob``), so nothing behind a batch end
is offered until that entry has left. A copy needs the output free and two
flit credits for that source and output. Copies of one source can
therefore leave out of order across outputs, while each output receives
that source's records in link order.

Entries leave in order at the head: a record once its last copy's
attribute flit has left, a marker once its source holds a boundary credit
at every output. An entry that ends a batch raises a strobe at every
output as it leaves, which the reorder buffer turns into a boundary in
that source's boundary queue. Each reorder buffer reads the source whose
batch it is up to that source's oldest boundary, retires it and moves to
the next source. Reads and retired boundaries return the credits by
registered pulses. Behind the reorder buffer the bank writer keeps a ring
of slots, released by the raster's free pulses.

We checked this protocol with two Murphi models. They were first written
alongside the RTL. The input queue above was then modelled from its rules
alone, and what the runs showed for it is under Rules that follow. Both
models run under Rumur and are built by ``make model``.

Models
------

The message model (``model/murphi/par_messages.m``) lets every unit act in
any order. Each rule sends or takes one message: a PRIM or batch end
entering an input queue, a record copy, a batch-end marker with its
strobes, a record read, a boundary retired, a credit return, a bank write,
a descriptor taken by the raster, and a free. A copy takes, for its
output, the entry that the crossbar would offer. Credit returns are
counters of messages in flight that the crossbar takes at any later time,
so the model covers every return latency. A copy carries both flits of a
record, and the reorder buffer writes every crossbar beat without
backpressure, so a copy lands in its region in the step that grants it. A
record leaves the queue in the step of its last copy, or in the step in
which the last older entry leaves, and strobes then if it ends its batch.

The pipeline model (``model/murphi/par_pipeline.m``) fires one rule per
``gclk`` cycle, and computes every register from its value at the start of
the cycle. It holds the input queue with each entry's copy mask, the
crossbar's request from each source's oldest entry for each output, the
round-robin grant, the two-cycle output lock with the entry that it was
granted for, the head's leave and its strobe, the credit counters, the
output registers with the strobe lane beside the flit lane, the credit
return pulses (one cycle of latency, no bypass), the reorder buffer's
region write, the boundary recorded after that cycle's write, the
sequencer that retires a boundary in the cycle it reads the batch's last
flit, and the join credit. The environment acts between cycles: a source
puts at most one packet a cycle into its input queue while the queue has
room after that cycle's leave, and the join frees a record slot at any
time.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - block
     - models
   * - sources, outputs
     - 4, 4
     - 2, 2
   * - region (flit credits)
     - 32 flits
     - 4 flits
   * - boundary queue (boundary credits)
     - 8
     - 2
   * - input queue
     - ``QUEUE_DEPTH`` packets (8)
     - 2 packets, 3 in ``pipeline_queue_deep``
   * - join record slots
     - ``JOIN_DEPTH``
     - 1 (pipeline model)
   * - bank ring, descriptor queue
     - 256, 2
     - 2, 2 (message model)
   * - records in a batch
     - any
     - 0 to 3

At this size a source's region fills with two PRIMs and its boundary queue
with two batch ends, both sources can want the same output in the same
cycle, and an entry can pass an older one that waits for an output or for
credits. Each record carries its batch and its position in the batch as a
tag that only the checks read.

Checks
------

Every run checks the following. Any message that a unit does not expect
in its state stops the run with an error.

- Ownership. No write goes into a full region, including a write into the
  slot that is read in the same cycle. No boundary goes into a full queue.
  No credit count goes below 0 or above its reset value, and every count
  equals its reset value minus the space held downstream (an invariant).
  No bank slot is written while it holds a record that the raster has not
  freed, and the free-slot count matches the ring.
- Data. Each read must be the header or attribute flit that the region's
  read offset calls for, of the same record. When a batch retires at an
  output, the number of records read must equal the number of records of
  that batch whose mask names the output. In the message model the raster
  also finds its record in the slot that its descriptor names.
- Order. Every record read belongs to the batch whose turn it is, records
  of a batch come in link order, and the sequencer follows the rotation.
  A region is written in the order in which its flits leave the crossbar,
  so these reads also hold each source's records at each output to link
  order. In the message model each raster also takes its descriptors in
  that order.
- Batch ends. In the pipeline model every flit that leaves the crossbar
  must belong to its source's open batch, the one that no strobe has ended
  yet. This includes a flit that leaves in a strobe's cycle, because it is
  written ahead of that boundary. At every strobe, each record of the
  ending batch must have sent its attribute flit to every output it names.
- Deadlock. Every state other than the end has a rule that changes it
  (Rumur's stuttering check). A liveness property requires that the end,
  with every batch delivered at every output, is reachable from every
  state. At the end every credit and bank slot must be back, and the model
  restarts from reset.
- Reach. A run of the queue fails unless its traffic reaches each case
  below (Rumur's ``cover``, reported as "case never reached"):

  - an entry is copied while an older one waits for flit credits,
  - an entry is copied while an older one waits for an output that
    another source holds or wins (pipeline model),
  - an entry is copied past two older ones (``pipeline_queue_deep``),
  - a batch end whose copies are made waits for an older entry,
  - an entry behind a batch end waits while its output is idle (pipeline
    model),
  - the queue is full and its head has no flit credit for an output it
    still needs (pipeline model).

  The last case, with the liveness property, shows that the block drains
  from a full queue with credits exhausted.

Runs
----

``make model`` translates each run's variant with Rumur, compiles it with
``-O2 -mcx16`` and runs it for at most five minutes on four threads. A
run that must fail runs on one thread, so that it stops on the same short
counterexample every time. The target fails if a run that must pass finds
an error or does not finish, and if a run that must fail does not stop on
its expected error. Logs with the full traces are in ``build/model``.
Compiling each verifier takes about 20 s, which the times below leave
out. The whole target took 14.6 minutes on the 15-core build machine while
other builds shared it, and run times vary by about 15% with its load.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - run
     - settings
     - states
     - rules fired
     - time (s)
   * - ``messages_records``
     - 1 batch a source, up to 2 records, bank ring at output 0
     - 1,376,197
     - 7,818,851
     - 47
   * - ``messages_batches``
     - 2 batches a source, up to 1 record, no bank ring
     - 2,428,605
     - 16,179,743
     - 96
   * - ``messages_unicast``
     - 2 batches a source, up to 2 unicast PRIMs (1 from source 0), no
       bank ring
     - 782,267
     - 4,597,771
     - 27
   * - ``pipeline_batches``
     - 2 batches a source, up to 1 record
     - 1,125,240
     - 3,024,454
     - 70
   * - ``pipeline_records``
     - 1 batch a source, up to 2 records
     - 547,876
     - 1,347,853
     - 33
   * - ``pipeline_unicast``
     - 3 batches a source, up to 2 unicast PRIMs for output 0
     - 164,194
     - 373,160
     - 11
   * - ``pipeline_deadlock_case``
     - the traffic of CE1 (3 batches a source) at any timing
     - 1,972
     - 3,983
     - 0
   * - ``pipeline_queue``
     - 2 batches a source, up to 2 unicast PRIMs for either output
     - 2,828,065
     - 7,070,769
     - 195
   * - ``pipeline_queue_deep``
     - queue of 3, 2 batches a source, up to 3 unicast PRIMs for either
       output (1 from source 0)
     - 1,904,367
     - 4,597,723
     - 117

The runs of each model share one source file. A run sets its constants
(``QUEUE``, ``BATCHES``, ``RECORDS`` or ``PACKETS``, ``BANKS``,
``UNICAST``, ``WORKLOAD``, ``REACH``, ``VARIANT``), and every other size
is as in the table above. ``pipeline_unreached_cases`` must fail with
"case never reached": its PRIMs all go to output 0, so no entry can pass
another.

What the models leave out
-------------------------

- Records per batch and batches per source are traded against each
  other. With two batches a source and up to two records of any mask in a
  batch, neither model finishes: in five minutes the pipeline model passed
  43 million states and the message model 29 million. Two records in a
  batch and the rotation's second turn are therefore combined only for
  unicast PRIMs (``pipeline_unicast``,
  ``pipeline_queue``, ``pipeline_queue_deep``, ``messages_unicast``), and
  multicast PRIMs pass each other in the queue only within one batch
  (``pipeline_records``, ``messages_records``). Three batches a source with
  one record each passed 40 million states in 10 minutes, so it is run
  only with the traffic of CE1. With one record a batch no entry can pass
  another, so the queue adds nothing to that run.
- In ``messages_unicast`` and ``pipeline_queue_deep`` source 0 sends one
  PRIM a batch. With up to two PRIMs a batch from both sources,
  ``messages_unicast`` passed with 5,578,456 states in 229 s, and a queue
  of three with the traffic of ``pipeline_queue`` passed with 2,986,209
  states in 210 s. Both runs are left out of ``make model`` so that every
  run stays well inside five minutes when other builds share the machine.
- The queue depth. The models hold 2 or 3 entries, against 8 in the
  block. Depth only decides when the link may push, so every trace at
  depth 2 is also a trace at depth 3, but none of the runs fills a window
  of more than three entries.
- The queue is kept oldest first, so the pointers of the circular queue
  and their wrap are not modelled. Nor are the queue's read ports: the
  crossbar reads any entry that it offers or has locked.
- At most one entry leaves a source's queue a cycle in the pipeline model.
  A queue that lets several finished entries leave in one cycle is not
  covered. In the message model finished records leave together.
- The message model has the bank ring at one output only. With the ring
  at both outputs ``messages_records`` passed with 10,432,285 states in
  404 s, and the second ring adds only interleavings of two identical
  outputs. ``messages_batches`` and
  ``messages_unicast`` have no ring at all.
- The join unit and the vertex descriptors. The message model sends a read
  record straight to its bank writer, and the read waits for a free slot
  and descriptor space. The pipeline model keeps the join credit and lets
  the join free a slot at any time. Primitive-ID mismatches are not
  modelled.
- Ring addresses. A region is a queue of unread flits with bit 0 of its
  read pointer, and a boundary is the number of unread flits ahead of it.
  Wrap-around of the 6-bit pointers is not checked here. The bench's
  ``+test=batch_end`` ends batches on the pointer wrap.
- The input unit's port register, skid buffer, STATE registers and record
  build. A source pushes in any cycle in which the queue has room, so the
  link's stall latency is not modelled. STATE, reserved flits and
  zero-mask PRIMs without ``eob`` leave nothing in the input queue and are
  not modelled. With ``eob``, each of them and an EMPTY with or without
  ``eob`` put the same batch-end marker into the queue, which the models
  send.
- The message model carries both flits of a copy in one step, so the
  output lock, the S1 deadlock and the timing of the queue's window exist
  only in the pipeline model.
- Reset, the attribute read port, the five-cycle read pipeline and read
  priority at the bank, and a free for a slot that the raster does not hold
  while records wait (whose outcome Compiegne-PAR interface gives).

Rules that follow
-----------------

The models pass with these rules, and the RTL follows them. Where a
counterexample is named, the plan with that rule taken out fails. The
rules of the queue leave some points open, and the first five items say
how the models settle them.

- Each entry keeps a copy mask of the outputs granted so far, written with
  the entry, so that a new entry reads as not copied from its first cycle
  in the queue. A mask loaded in the cycle after its entry reads as every
  copy made, and a PRIM that enters an empty queue then leaves unsent
  (CE5).
- For each output a source requests with its oldest entry that names the
  output and has no copy there, looking no further than the first entry
  that ends a batch, and with no other entry. If that entry cannot go (no
  flit credits, or a batch end without boundary credits), the source does
  not request the output. Taking a younger entry first reorders that
  output (CE8), and offering an entry behind a batch end puts a record of
  the next batch ahead of the boundary (CE7).
- The window is taken from the queue at the start of the cycle, so an
  entry behind a batch end is offered from the cycle after the batch end
  leaves. Offered in the cycle it leaves, the next batch's header is
  written in the same cycle as the strobe and falls ahead of the boundary
  (CE10).
- A locked output keeps the entry that its grant was for and sends that
  entry's attribute flit, wherever the entry is in the queue. An entry
  never leaves while a copy is locked to it.
- Entries leave at the head only, at most one a cycle. A record leaves in
  the cycle its last attribute flit leaves, or in its first cycle at the
  head if its copies were made earlier. An entry that ends a batch raises
  the strobe at every output as it leaves, so the strobe can come many
  cycles after its own last flit, and never before an older entry's last
  flit. A batch end that leaves ahead of older entries strobes before
  their records (CE9).
- An entry that ends a batch requests no output until its source holds a
  boundary credit at all four outputs. Its attribute flit then never waits,
  so every output is locked for exactly the two cycles of one copy.
  Without this the block deadlocks (CE1). The credits cannot fall between
  its first copy and its strobe, because no other strobe of its source can
  come before its own.
- A batch-end marker leaves, and strobes at all four outputs, only in a
  cycle in which its source holds a boundary credit at each of them, and
  takes one at each. Without the credit, runs of EMPTY overflow the
  boundary queue (CE3).
- A strobe is never raised before the cycle in which the last attribute
  flit of its entry leaves. The reorder buffer records the boundary after
  that cycle's write, so a boundary always falls between records and every
  header sits at an even read offset (CE2).
- Space in the reorder buffer is known to the crossbar only by its
  credits: two flit credits taken at the grant, one boundary credit per
  output at the strobe, each returned by a registered pulse for every flit
  read and every boundary retired. A returned credit is used from the cycle
  after its pulse. A slot read in cycle ``t`` can then be written in cycle
  ``t + 3`` at the earliest, so the RAM never reads and writes one address
  in one cycle. Space flags that pass one register in the reorder buffer
  and one in the crossbar overflow both the region and the boundary queue
  (CE3, CE4). With one register the boundary queue already overflows.
- The sequencer sees a flit and a boundary from the cycle after their
  write. It retires the oldest boundary of the current source in the cycle
  that reads the batch's last flit, or in its first cycle at the batch if
  the batch left nothing at this output, and moves to the next source in
  that cycle. It retires at most one boundary a cycle.
- The join credit is needed only to read a header, at an even read offset.
  The attribute flit of a record already started is read without one.
  With one join slot, a credit check on every read deadlocks at once,
  because the header has taken the only slot.
- The bank writer drops a free that arrives while every slot is free.
  Counted, it lets a later record overwrite a held slot (CE6).

With these rules the checker found no error in the queue at the sizes
above, in either model, and every run reached the cases that it must
reach. No rule of the queue had to change. The one point that needed a
decision was the first cycle in which entries behind a batch end may be
offered, which CE10 settles.

Counterexamples
---------------

Each run below is the plan with one rule taken out, and must fail on the
error named. The traces of CE1 to CE6 are replayed as bench cases, scaled
to four sources, 32-flit regions and 8 boundary credits.

.. list-table::
   :header-rows: 1

   * - case
     - run (``VARIANT``)
     - rule taken out
     - error
     - states
     - shortest trace
   * - CE1
     - ``pipeline_no_credit_check`` (1)
     - boundary credits before a PRIM with ``eob`` starts
     - deadlock
     - 758
     - source 0 is late with batch 0. Source 1 sends two EMPTY batches,
       then a PRIM for output 0 that ends batch 5. Its header locks output
       0 and its attribute flit waits for a boundary credit, while source
       0's batch 0 PRIM waits for output 0.
   * - CE2
     - ``pipeline_strobe_at_header`` (2)
     - strobe no earlier than the last attribute flit
     - batch end strobed before its records left
     - 54
     - batch 0 is one unicast PRIM with ``eob``. Its strobe comes with the
       header, a cycle before the attribute flit, so the boundary would
       fall inside the record.
   * - CE3
     - ``pipeline_space_flags`` (3)
     - credits (flags two registers late instead)
     - boundary queue overflow
     - 141,820
     - source 0 is late. Source 1 sends three EMPTY batches on
       consecutive cycles, and the third passes on a stale flag.
   * - CE3
     - ``messages_marker_without_credit`` (1)
     - boundary credit for a batch end without record
     - boundary credit above its maximum
     - 2,284
     - source 0's EMPTY for batch 0 leaves without a credit, and the
       credit that its retired boundary returns overflows the count.
   * - CE4
     - ``pipeline_space_flags_unicast`` (3)
     - credits (flags two registers late instead)
     - region slot overwritten before it is read
     - 2,413
     - source 0 is late. Source 1 sends three unicast PRIMs for output 0
       back to back, and the third header is granted on a stale flag into
       a full region.
   * - CE5
     - ``pipeline_stale_pending`` (4)
     - copy mask written with its entry
     - batch end strobed before its records left
     - 54
     - source 0's first PRIM, unicast with ``eob``, reads as copied in its
       first cycle and leaves with its strobe before any copy is granted.
   * - CE6
     - ``messages_spurious_free`` (2)
     - free dropped while every slot is free
     - free slot count above its maximum
     - 11,118
     - raster 0 frees with nothing held, then takes and frees one record,
       and the count passes the ring's size.
   * - CE7
     - ``pipeline_offer_behind_end`` (5)
     - nothing offered behind a batch end
     - record of a later batch sent before its batch end
     - 773
     - source 0 queues a PRIM for output 0 that ends batch 0, then a PRIM
       of batch 2 for output 1. The second is granted in the cycle in
       which the first one's attribute flit leaves, so its header is
       written ahead of batch 0's boundary.
   * - CE7
     - ``messages_offer_behind_end`` (4)
     - nothing offered behind a batch end
     - record read outside its batch's turn
     - 1,150
     - the traffic of the pipeline trace. The batch 2 PRIM is copied
       first, and output 1 reads it in batch 0's turn.
   * - CE8
     - ``pipeline_youngest_first`` (6)
     - oldest entry first at each output
     - records of a batch out of link order
     - 197,232
     - source 1's PRIM holds output 0 while source 0 queues two PRIMs of
       batch 0 for output 0. Once output 0 is free the second is granted
       first, and output 0 reads position 1 before position 0.
   * - CE8
     - ``messages_youngest_first`` (3)
     - oldest entry first at each output
     - records of a batch out of link order
     - 8,206
     - source 0 queues two PRIMs of batch 0 for output 0, and the second
       is copied first.
   * - CE9
     - ``pipeline_end_overtakes`` (7)
     - entries leave at the head only
     - batch end strobed before its records left
     - 1,353
     - both sources queue a PRIM for output 0, and output 0 takes source
       0's. Source 1 then queues an EMPTY, which leaves and strobes ahead
       of its waiting PRIM.
   * - CE10
     - ``pipeline_offer_as_end_leaves`` (8)
     - window taken at the start of the cycle
     - record of a later batch sent before its batch end
     - 773
     - the traffic of CE7. The batch 2 PRIM is offered in the cycle in
       which batch 0's PRIM leaves, and its header is written in the cycle
       of the strobe, ahead of the boundary.

The bench cases check the outcomes that the specification gives:

- CE1: the traffic of design review case S1 (eight EMPTY batches from
  source 1, then batch 33 with one PRIM for raster 0, source 0 late with
  batch 0). Raster 0 receives batch 0's record and then batch 33's, and
  every link drains.
- CE2: batches that end on a unicast PRIM, on a multicast PRIM and on the
  second of two PRIMs. Every bank read returns the ID and lanes of the
  PRIM its descriptor names.
- CE3: source 0 late while source 1 sends twelve EMPTY batches back to
  back. Source 1 stalls once its eight boundary credits are used, and every
  raster then passes all batches in order.
- CE4: source 0 late while source 1 sends 16 PRIMs for raster 0 and then
  four more in its next batch. Source 1 stalls on the full region, and
  raster 0 receives all 20 records intact and in link order.
- CE5: the first PRIM after reset, and two PRIMs back to back on one link,
  each reach their rasters. Ordinary traffic covers this.
- CE6: a free right after reset, then 257 records for raster 0, which
  takes every descriptor and frees none. Raster 0 receives exactly 256
  descriptors, and the 257th follows the first free and names slot 0.

CE7 to CE10 have no directed bench case yet. Their traffic, a batch end
followed at once by a record for another raster and records that wait
behind a busy or full output, runs in ``+test=workload`` with each batch's
destinations in a random order and in ``+test=random``, where the bench
checks API order at every raster.
