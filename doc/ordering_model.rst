Compiegne-PAR ordering model
============================

Each raster must receive its records in API order although four sources
send them at their own pace. The order is kept by a small protocol between
the input units, the crossbar and the reorder buffers.

A source's input queue holds up to ``QUEUE_DEPTH`` whole packets (records
and batch-end markers). An age matrix keeps their link order, and a new
packet takes the lowest entry that was free at the start of the cycle.
Each entry keeps the outputs that are still owed its copy. In every cycle
the input unit registers, for each output, its oldest entry that still
owes that output a copy, looking no further than the first entry that ends
a batch (a marker, or a PRIM whose attribute flit carries ``eob``) and
stays in the queue in the cycle of the offer. The registers are loaded
from the queue's next state, so the input unit decides a cycle ahead
whether that batch end leaves. It passes a batch end only if no older batch
end of the source leaves in the cycle before, and for a marker it reads the
registered flag of a boundary credit at every output.

The crossbar allocates one cycle ahead. In cycle ``t`` it matches the
registered offers to the outputs that were not granted in ``t``. It takes
the outputs in turn from a first output that moves on every cycle, gives
each of them a source by round robin, and gives a source one output at
most. A request needs two flit credits as they will stand in ``t + 1``. A
PRIM that ends its batch also needs two boundary credits at every output,
read from a registered flag. The grant, the header read and the clearing
of that output's owed bit happen in ``t + 1``, and the attribute flit
follows in ``t + 2`` while the output is locked.

A record that does not end its batch leaves the queue in the cycle its
last copy's attribute flit leaves, wherever it stands. An entry that ends
a batch leaves in the cycle in which every older entry leaves: a PRIM once
all its copies have gone, a marker once its source holds a boundary credit
at all four outputs. It raises the strobe at every output as it leaves, and the reorder buffer
turns the strobe into a boundary in that source's boundary queue after
that cycle's write. Each reorder buffer reads the source whose batch it is
up to that source's oldest boundary, retires it and moves to the next
source. Reads and retired boundaries return the credits by registered
pulses. Behind the reorder buffer the bank writer keeps a ring of slots,
released by the raster's free pulses.

We checked this protocol with two Murphi models, which run under Rumur and
are built by ``make model``. They were written alongside the RTL and
follow ``par_input`` and ``par_xbar`` as built.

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
record and lands in its region in the step that grants it. A record that
does not end its batch leaves in the step of its last copy. A record that
ends it leaves in that step if it is the oldest entry, or else in the step
in which the last older entry leaves, and strobes then.

The pipeline model (``model/murphi/par_pipeline.m``) fires one rule per
``gclk`` cycle and computes every register from its value at the start of
the cycle. It holds the input queue with each entry's owed outputs, the
offers (a function of the queue at the start of the cycle, as the offer
registers are loaded from its next state), the allocator with its first
output and round-robin pointers, each source's granted entry and the entry
whose attribute flit follows, the leaving rules and the strobe, the credit
counters, the output registers with the strobe lane beside the flit lane,
the credit return pulses, the reorder buffer's region write, the boundary
recorded after that cycle's write, the sequencer that retires a boundary in
the cycle it reads the batch's last flit, and the join credit. Between
cycles a source puts at most one packet into its queue, if the queue had
a free entry at the start of the cycle, and the join frees a record slot
at any time.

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
cycle, and a record can pass and leave ahead of an older one that waits
for an output or for credits. Each record carries its batch and its
position in the batch as a tag that only the checks read.

Checks
------

Every run checks the following. Any message that a unit does not expect
in its state stops the run with an error.

- Ownership. No write goes into a full region, including a write into the
  slot that is read in the same cycle. No boundary goes into a full queue.
  No credit count goes below 0 or above its reset value, and every count
  equals its reset value minus the space held downstream (an invariant).
  No bank slot is written while it holds a record that the raster has not
  freed, and the free-slot count matches the ring. In the pipeline model
  no output gets two flits in one cycle, no copy is granted twice, and no
  entry leaves while a copy is granted to it.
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
- Deadlock. In the message model every state other than the end has a
  rule that changes it (Rumur's stuttering check), and a liveness property
  requires that the end is reachable from every state. In the pipeline
  model the first output changes in every cycle, so neither check applies.
  Whether the allocator grants at all does not depend on the first output,
  so a cycle in which nothing moves, while no source can send and the join
  holds nothing, repeats for ever. Such a cycle is an error ("deadlock").
  Each run sends a bounded number of packets, so every state from which
  the end cannot be reached leads to one. At the end every credit and bank
  slot must be back, and the model restarts from reset.
- Reach. A run of the queue fails unless its traffic reaches each case
  below (Rumur's ``cover``, reported as "case never reached"):

  - an entry is copied while an older one waits for an output that another
    source holds or wins (pipeline model),
  - a batch end whose copies are made waits for an older entry,
  - an entry behind a batch end waits while its output is idle (pipeline
    model),
  - the queue is full and its head has no flit credit for an output it
    still needs (pipeline model),
  - a PRIM that ends its batch waits with one boundary credit left at an
    output,
  - an output stays idle because its only requester was given another
    output (pipeline model),
  - a batch end leaves in the same cycle as an older record, and an entry
    behind a batch end is allocated in the cycle that the batch end
    leaves (pipeline model),
  - an entry is copied while an older one waits for flit credits, and a
    record leaves ahead of an older entry (``messages_unicast``,
    ``pipeline_queue_deep``),
  - an entry is copied past two older ones (``pipeline_queue_deep``).

  The full queue without credits and the wait with one boundary credit,
  with the deadlock check, show that the block drains from both.

Runs
----

``make model`` translates each run's variant with Rumur, compiles it with
``-O2 -mcx16`` and runs it for at most five minutes on four threads. A
run that must fail runs on one thread, so that it stops on the same short
counterexample every time. The target fails if a run that must pass finds
an error or does not finish, and if a run that must fail does not stop on
its expected error. Logs with the full traces are in ``build/model``. The
whole target took 3.9 minutes on the 15-core build machine with three runs
at a time, while other builds shared it, including about 20 s to compile each verifier, which the
times below leave out.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - run
     - settings
     - states
     - rules fired
     - time (s)
   * - ``messages_records``
     - 1 batch a source, up to 2 records, bank ring at output 0
     - 1,411,778
     - 8,031,741
     - 58
   * - ``messages_batches``
     - 2 batches a source, up to 1 record, no bank ring
     - 2,159,017
     - 13,992,273
     - 95
   * - ``messages_unicast``
     - 2 batches a source, up to 3 unicast PRIMs (1 from source 0), no
       bank ring
     - 1,486,787
     - 8,530,143
     - 67
   * - ``pipeline_batches``
     - 2 batches a source, up to 1 record
     - 2,775,830
     - 7,533,076
     - 35
   * - ``pipeline_records``
     - 1 batch a source, up to 2 records
     - 1,467,354
     - 3,647,538
     - 17
   * - ``pipeline_unicast``
     - 3 batches a source, up to 2 unicast PRIMs for output 0
     - 245,134
     - 594,856
     - 3
   * - ``pipeline_deadlock_case``
     - the traffic of CE1 (3 batches a source) at any timing
     - 4,116
     - 8,702
     - 0
   * - ``pipeline_queue``
     - 2 batches a source, up to 2 unicast PRIMs for either output
     - 4,443,770
     - 11,965,730
     - 61
   * - ``pipeline_queue_deep``
     - queue of 3, 2 batches a source, up to 3 unicast PRIMs for either
       output (1 from source 0)
     - 3,849,774
     - 9,609,342
     - 53
   * - ``pipeline_marker_chain``
     - queue of 3, the traffic of CE11 (source 1 sends five batches) at
       any timing
     - 5,104
     - 9,586
     - 0
   * - ``pipeline_end_then_prim``
     - the traffic of CE10 (3 batches a source) at any timing
     - 5,854
     - 11,790
     - 0

The runs of each model share one source file. A run sets its constants
(``QUEUE``, ``BOUNDS``, ``BATCHES``, ``RECORDS`` or ``PACKETS``,
``BANKS``, ``UNICAST``, ``WORKLOAD``, ``REACH``, ``VARIANT``), and every
other size is as in the table above. ``pipeline_unreached_cases`` must
fail with "case never reached": its PRIMs all go to output 0, so no entry
can pass another.

What the models leave out
-------------------------

- Records per batch and batches per source are traded against each
  other. With two batches a source and up to two records of any mask in a
  batch, the pipeline model passed 63.7 million states in 10 minutes
  without finishing or finding an error. Two records in a batch and the
  rotation's second turn are therefore combined only for unicast PRIMs,
  and multicast PRIMs pass each other in the queue only within one batch
  (``pipeline_records``, ``messages_records``). With one record a batch no
  entry can pass another, so the queue adds nothing to those runs.
- Two boundary credits are all that the models have, so a PRIM that ends
  its batch starts only when every boundary of its source has retired at
  every output. It then never passes a record that waits for flit credits
  in a two-record batch, because those credits are held by the source's
  previous batch, whose boundary has not retired. With three boundary
  credits the traffic of ``pipeline_queue`` reaches that case and finds no
  error (6,053,088 states, 74 s). The records that pass a waiting one in
  ``pipeline_queue_deep`` are records that do not end the batch.
- The queue depth. The models hold 2 or 3 entries, against 8 in the
  block. Depth only decides when the link may push, so every trace at
  depth 2 is also a trace at depth 3, but none of the runs fills a window
  of more than three entries.
- The queue is kept oldest first. Every choice in the RTL goes by age, so
  the physical entries, the age matrix and the lowest-free-entry select
  are not modelled, and neither are the queue's read ports.
- The message model has the bank ring at one output only, and
  ``messages_batches`` and ``messages_unicast`` have none. A second ring
  adds only interleavings of two identical outputs.
- The join unit and the vertex descriptors. The message model sends a read
  record straight to its bank writer, and the read waits for a free slot
  and descriptor space. The pipeline model keeps the join credit and lets
  the join free a slot at any time. Primitive-ID mismatches are not
  modelled.
- Ring addresses. A region is a queue of unread flits with bit 0 of its
  read pointer, and a boundary is the number of unread flits ahead of it.
  Wrap-around of the 6-bit pointers is not checked here. The bench's
  ``+test=batch_end`` ends batches on the pointer wrap.
- The credit thresholds. The crossbar keeps ``flit_at_least`` flops beside
  each flit count. The models check the count itself.
- The input unit's port register, skid buffer, STATE registers and record
  build. A source pushes in any cycle in which the queue has room, so the
  link's stall latency is not modelled. STATE, reserved flits and
  zero-mask PRIMs without ``eob`` leave nothing in the input queue and are
  not modelled. With ``eob``, each of them and an EMPTY with or without
  ``eob`` put the same batch-end marker into the queue, which the models
  send.
- The message model carries both flits of a copy in one step, so the
  allocation a cycle ahead, the output lock and the queue's timing exist
  only in the pipeline model.
- Reset, the attribute read port, the five-cycle read pipeline and read
  priority at the bank, and a free for a slot that the raster does not hold
  while records wait (whose outcome Compiegne-PAR interface gives).

Rules that follow
-----------------

The models pass with the rules below, and the RTL follows them. Where a
counterexample is named, the rules with that one taken out fail.

- Each entry's owed outputs are written with the entry, so that a new
  entry reads as owing its copies from its first cycle in the queue. A
  mask loaded in the cycle after its entry reads as every copy made, and a
  PRIM that enters an empty queue then leaves unsent (CE5).
- For each output a source offers its oldest entry that still owes the
  output a copy, looking no further than the first entry that ends a
  batch, and no other entry. The first batch end is passed in the cycle in
  which it leaves, because a header allocated then leaves a cycle after
  the strobe. If that entry cannot go, the source does not request the
  output. Taking a younger entry first reorders that output (CE8), and
  offering an entry behind a batch end before it leaves puts a record of
  the next batch ahead of the boundary (CE7).
- The offers are registered, so whether a batch end leaves is read from
  the queue's next state. A batch end is passed only if no batch end of its
  source left in the cycle before, so a marker's credit flag of that cycle
  still holds when it leaves. Passed in the cycle after a strobe, a marker
  can stay for want of the credit that the strobe took while a record
  behind it is copied (CE11).
- The granted entry's header leaves in the cycle after the allocation and
  its attribute flit in the cycle after that. The owed bit is cleared at
  the header, and the output is not allocated for its attribute cycle, so
  the two flits of a copy are never split.
- Only an entry that ends a batch waits for older entries. It leaves in
  the cycle in which the last of them leaves, with that record's last
  attribute flit. A batch end that leaves ahead of an older entry strobes
  before that entry's record has gone (CE9). Its strobe therefore comes in
  the cycle of its own last attribute flit at the earliest, and never
  before an older record's last attribute flit.
- A PRIM that ends its batch is not offered to the allocator until its
  source holds two boundary credits at every output, so its strobe never
  lacks a credit and no attribute flit ever waits. Without the check the
  strobe takes a boundary credit that the source does not have (CE1). One
  credit is not enough, because the PRIM can be allocated in the cycle in
  which the batch end ahead of it strobes (CE10).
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
  read and every boundary retired. The allocation counts a returned flit
  credit in the cycle of its pulse, for a grant in the next cycle. A slot
  read in cycle ``t`` can then be written in cycle ``t + 3`` at the
  earliest, so the RAM never reads and writes one address in one cycle.
  Space flags that pass one register in the reorder buffer and one in the
  crossbar overflow both the region and the boundary queue (CE3, CE4).
- The sequencer sees a flit and a boundary from the cycle after their
  write. It retires the oldest boundary of the current source in the cycle
  that reads the batch's last flit, or in its first cycle at the batch if
  the batch left nothing at this output, and moves to the next source in
  that cycle. It retires at most one boundary a cycle.
- The join credit is needed only to read a header, at an even read offset.
  The attribute flit of a record already started is read without one. With
  one join slot, a credit check on every read deadlocks at once, because
  the header has taken the only slot. This run is also the deadlock
  check's own failing case.
- The bank writer drops a free that arrives while every slot is free.
  Counted, it lets a later record overwrite a held slot (CE6).

The checker found no error in the RTL's rules at the sizes above, in
either model, and every run reached the cases that it must reach. At most
two entries of a source leave in a cycle, a record and the batch end
behind it, because one header a source a cycle completes one record at
most. Every pipeline run that must pass checks this.

Counterexamples
---------------

Each run below is the rules with one taken out, and must fail on the error
named. The traces of CE1 to CE6 are replayed as bench cases, scaled to
four sources, 32-flit regions and 8 boundary credits.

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
     - boundary credits before a PRIM with ``eob`` is offered
     - boundary credit below zero
     - 288
     - source 0 is late with batch 0. Source 1 sends two EMPTY batches,
       which take both its boundary credits, then a PRIM for output 0 that
       ends batch 5. The PRIM is granted and strobes with its attribute
       flit, with no credit left.
   * - CE2
     - ``pipeline_strobe_at_header`` (2)
     - strobe no earlier than the last attribute flit
     - batch end strobed before its records left
     - 170
     - batch 0 is one unicast PRIM with ``eob``. Its strobe comes with the
       header, a cycle before the attribute flit, so the boundary would
       fall inside the record.
   * - CE3
     - ``pipeline_space_flags`` (3)
     - credits (flags two registers late instead)
     - boundary queue overflow
     - 69,091
     - source 0 is late. Source 1 sends three EMPTY batches on
       consecutive cycles, and the third passes on a stale flag.
   * - CE3
     - ``messages_marker_without_credit`` (1)
     - boundary credit for a batch end without record
     - boundary credit above its maximum
     - 2,288
     - source 0's EMPTY for batch 0 leaves without a credit, and the
       credit that its retired boundary returns overflows the count.
   * - CE4
     - ``pipeline_space_flags_unicast`` (3)
     - credits (flags two registers late instead)
     - region slot overwritten before it is read
     - 3,771
     - source 0 is late. Source 1 sends three unicast PRIMs for output 0,
       and the third header is granted on a stale flag into a full
       region.
   * - CE5
     - ``pipeline_stale_pending`` (4)
     - owed outputs written with their entry
     - batch end strobed before its records left
     - 55
     - source 0's first PRIM, unicast with ``eob``, reads as copied in its
       first cycle and leaves with its strobe before any copy is granted.
   * - CE6
     - ``messages_spurious_free`` (2)
     - free dropped while every slot is free
     - free slot count above its maximum
     - 11,226
     - raster 0 frees with nothing held, then takes and frees one record,
       and the count passes the ring's size.
   * - CE7
     - ``pipeline_offer_behind_end`` (5)
     - nothing offered behind a batch end
     - record of a later batch sent before its batch end
     - 3,224
     - source 0 queues a PRIM for output 0 that ends batch 0, then a PRIM
       of batch 2 for output 1. The second is allocated in the cycle of
       the first one's header, and its header leaves with the first one's
       attribute flit, in the cycle of batch 0's strobe, so it is written
       ahead of the boundary.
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
     - 142,850
     - source 0 queues a PRIM for both outputs and then one for output 1,
       both of batch 0. Output 1 takes the younger first and reads
       position 1 before position 0.
   * - CE8
     - ``messages_youngest_first`` (3)
     - oldest entry first at each output
     - records of a batch out of link order
     - 8,371
     - source 0 queues two PRIMs of batch 0 for output 0, and the second
       is copied first.
   * - CE9
     - ``pipeline_end_overtakes`` (7)
     - a batch end leaves with or after every older entry
     - batch end strobed before its records left
     - 486
     - source 0 queues a PRIM for output 0 and then an EMPTY. The EMPTY
       leaves and strobes in the cycle of the PRIM's header, before its
       attribute flit.
   * - CE10
     - ``pipeline_one_bound_credit`` (9)
     - two boundary credits before a PRIM with ``eob`` is offered
     - boundary credit below zero
     - 440
     - source 0 is late with batch 0. Source 1 sends an EMPTY batch, then
       two PRIMs for output 0 that each end a batch. The first is granted
       on the one credit left, and the second is allocated as the first
       leaves and strobes, on the same credit. Its strobe finds none.
   * - CE11
     - ``pipeline_marker_passed_early`` (8)
     - no batch end passed in the cycle after a strobe of its source
     - record of a later batch sent before its batch end
     - 1,971
     - source 1 sends four EMPTY batches and a PRIM. The first two take
       both credits, the third leaves on a returned one and the fourth is
       passed in the cycle after, on the credit flag of the third's cycle.
       The fourth stays for want of a credit while the PRIM behind it is
       granted.
   * - deadlock check
     - ``pipeline_join_credit_every_read`` (10)
     - join credit for headers only
     - deadlock
     - 5,779
     - source 1's PRIM for output 0 is read up to its header, which takes
       the only join slot, and its attribute flit then waits for a credit
       that only its own record can return.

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

CE7 to CE11 have no directed bench case yet. Their traffic, a batch end
followed at once by a record for another raster and records that wait
behind a busy or full output, runs in ``+test=workload`` with each batch's
destinations in a random order and in ``+test=random``, where the bench
checks API order at every raster. Runs of EMPTY that use up a source's
boundary credits run in ``+test=credits``.
