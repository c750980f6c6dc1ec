Compiegne-PAR interface
=======================

``par`` routes per-primitive attribute records from four mesh-shader links
to four raster engines. Each record is built in its source's input unit,
carried by a 4x4 multicast crossbar to every raster named in its destination
mask, put back into API order by that raster's reorder buffer, paired with
the primitive descriptor from the vertex redistribution crossbar, and stored
in that raster's attribute bank. The raster then receives a 160-bit
descriptor that names the bank slot, and reads the record through its own
request port.

Everything below is seen at the ports. Cycle numbers count rising edges of
``gclk``. A transfer on a valid/ready link happens in a cycle in which both
are high at the rising edge that ends it.

Ports
-----

Index ``s`` is a source (mesh-shader link) and ``r`` a raster, both 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``gclk``
     - in
     - 1
     - clock, 943 ps in functional mode, 5.0 ns scan shift clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``gclk``
   * - ``geo{s}_valid``
     - in
     - 1
     - flit offered by mesh-shader unit ``s``
   * - ``geo{s}_ready``
     - out
     - 1
     - flit taken this cycle if valid; a register
   * - ``geo{s}_flit``
     - in
     - 64
     - flit payload
   * - ``geo{s}_side``
     - in
     - 8
     - sideband: ``dest`` [3:0], ``type`` [6:4], ``eob`` [7]
   * - ``vtx{r}_valid``
     - in
     - 1
     - primitive descriptor offered for raster ``r``
   * - ``vtx{r}_ready``
     - out
     - 1
     - descriptor taken this cycle if valid; a register
   * - ``vtx{r}_desc``
     - in
     - 128
     - primitive descriptor; bits [31:0] are the primitive ID
   * - ``ras{r}_valid``
     - out
     - 1
     - raster descriptor offered to raster ``r``; a register
   * - ``ras{r}_ready``
     - in
     - 1
     - raster takes the descriptor this cycle if valid
   * - ``ras{r}_desc``
     - out
     - 160
     - raster descriptor; a register
   * - ``attr{r}_req_valid``
     - in
     - 1
     - attribute read request
   * - ``attr{r}_req_slot``
     - in
     - 8
     - bank slot to read
   * - ``attr{r}_free``
     - in
     - 1
     - each cycle in which it is high returns the oldest slot that raster
       ``r`` holds
   * - ``attr{r}_rsp_valid``
     - out
     - 1
     - read data valid; a register
   * - ``attr{r}_rsp_data``
     - out
     - 128
     - read data; a register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs

Every output comes from a register. Every input goes straight to a
register, except ``ras{r}_ready``, which enables the raster descriptor
register directly so that a descriptor can leave in every cycle.

The valid/ready links follow the usual rules. A sender keeps valid and its
payload steady until the transfer, and the block never makes a transfer
depend on valid being low. The block keeps ``ras{r}_valid`` high and
``ras{r}_desc`` steady until the raster takes the descriptor. A data output
whose valid is low keeps its last value; it is undefined until its first
transfer after power-up.

Packets
-------

A flit is 64 bits with an 8-bit sideband.

.. list-table:: Sideband
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``dest``
     - raster mask; bit ``r`` sends a copy to raster ``r``
   * - [6:4]
     - ``type``
     - 1 PRIM, 2 STATE, 3 EMPTY; 0 and 4 to 7 are reserved
   * - [7]
     - ``eob``
     - last flit of a batch

A PRIM is exactly two flits, the header and then the attribute flit. Its
``dest`` and ``type`` are read from the header alone, and its ``eob`` from
the attribute flit alone. The header's ``eob`` and the attribute flit's
``dest`` and ``type`` are ignored. STATE and EMPTY are one flit each, and
their ``dest`` is ignored, as is that of a reserved type.

.. list-table:: PRIM header flit
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - primitive ID
   * - [33:32]
     - coarse shading rate, log2 of x
   * - [35:34]
     - coarse shading rate, log2 of y
   * - [39:36]
     - viewport index
   * - [53:40]
     - primitive flags, copied to the raster descriptor
   * - [62:54]
     - user bits, stored in the bank unchanged
   * - [63]
     - ignored

The attribute flit holds eight 8-bit lanes, lane ``i`` in bits
[8i+7:8i].

.. list-table:: STATE flit
   :header-rows: 1

   * - bits
     - field
     - after reset
   * - [1:0]
     - pipeline shading rate, log2 of x
     - 0
   * - [3:2]
     - pipeline shading rate, log2 of y
     - 0
   * - [6:4]
     - combiner op: 0 keep, 1 replace, 2 min, 3 max, 4 sum; 5 to 7 act as keep
     - 0
   * - [12:8]
     - viewport count; values above 16 act as 16
     - 16
   * - [19:16]
     - attribute count; values above 8 act as 8
     - 8

Other STATE bits are ignored.

Record
~~~~~~

The input unit turns a PRIM into a 128-bit record. Bits [63:0] come from
the header and bits [127:64] from the attribute flit.

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - primitive ID
   * - [35:32]
     - combined shading rate, log2 of x in [33:32] and of y in [35:34]
   * - [39:36]
     - viewport index after the check
   * - [53:40]
     - primitive flags
   * - [62:54]
     - user bits
   * - [63]
     - viewport error
   * - [127:64]
     - attribute lanes, lanes at or above the attribute count set to zero

The shading rate is combined on each axis alone. A rate field of 3 counts
as 2 on both inputs, so every result lies in 0 to 2. With the pipeline rate
``P`` and the primitive's coarse rate ``C``:

.. list-table::
   :header-rows: 1

   * - op
     - result
   * - keep
     - ``P``
   * - replace
     - ``C``
   * - min
     - the smaller of ``P`` and ``C``
   * - max
     - the larger of ``P`` and ``C``
   * - sum
     - ``P + C``, saturated at 2

A viewport index at or above the viewport count sets the viewport error
bit and is replaced by the last viewport in force, as given in
`Viewport clamp`_. A viewport count of 0 therefore flags every primitive.

Raster descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - the primitive descriptor, as received on ``vtx{r}_desc``
   * - [135:128]
     - bank slot that holds the record
   * - [139:136]
     - combined shading rate, as in record bits [35:32]
   * - [143:140]
     - viewport index, as in record bits [39:36]
   * - [144]
     - viewport error
   * - [145]
     - primitive-ID mismatch: record bits [31:0] differ from descriptor
       bits [31:0]
   * - [159:146]
     - primitive flags

Batches and order
-----------------

Primitives arrive in batches. ``eob`` marks the last flit of a batch.
Batches in API order are dealt to the sources in rotation: batch ``n`` comes
from source ``n mod 4``, starting with source 0 after reset. A source with
no work for its turn sends EMPTY.

Each raster receives, in API order, the records of every PRIM whose
``dest`` names it: all of batch ``n`` before any of batch ``n + 1``, and
within a batch in the order of its source's link. Each raster moves past
every batch, whether or not the batch held anything for it. There is no
order between rasters.

STATE is applied in the input unit, in its link's order, and affects only
that link. Every record carries the shading rate, combiner op, viewport
count and attribute count in force on its link when its header arrived.
Every source must therefore send a draw's STATE before its own first
primitive of that draw. The block does not copy state from one link to
another.

Input unit outcomes
~~~~~~~~~~~~~~~~~~~

Bad input never stalls a link or changes the order of the rest.

.. list-table::
   :header-rows: 1

   * - flit
     - outcome
   * - PRIM with ``dest`` non-zero
     - one record to each raster in ``dest``; ends the batch if its attribute
       flit carries ``eob``
   * - PRIM with ``dest`` zero
     - both flits dropped; ends the batch if its attribute flit carries
       ``eob``
   * - STATE
     - applied to the link's state; ends the batch if it carries ``eob``
   * - EMPTY
     - ends the batch, whatever its ``eob``
   * - reserved type
     - dropped as one flit; ends the batch if it carries ``eob``

A dropped flit, a STATE or an EMPTY that ends a batch is a batch end with
no record. It takes an entry of the input queue, as a record does, and
counts for the order in the same way as a PRIM's ``eob``.

Throughput
----------

Each link takes one flit in every cycle. Each raster output takes one flit
per cycle from the crossbar and retires one primitive every two cycles. A
multicast PRIM costs one output slot at each raster that it names.
Batch ends use no output slot, and a run of batches with nothing for a
raster is passed at one batch per cycle.

Each input unit keeps up to ``QUEUE_DEPTH`` entries (8 in the delivered
block) in link order, each a record or a batch end with no record. For each
raster, the crossbar takes from every source the oldest record that names
that raster and has not yet been copied to it, and serves the four sources
in round robin. A source is granted at most one raster in a cycle, and
the grant is made in the cycle before the header leaves. No entry behind one
that ends a batch is taken before the cycle in which that entry leaves the
queue, and its header leaves in the cycle after. A source's copies can
therefore leave out of link order across the rasters, while each raster
receives that source's records in link order. A record that does not end a
batch leaves the queue once its last copy's attribute flit has left. An
entry that ends a batch leaves in the cycle in which the source's last older
entry leaves, or later: a record once its last copy's attribute flit has
left, and a batch end with no record once every raster has room for one more
of that source's batch ends. The next batch's first header can thus follow
the old batch's last attribute flit at once.

The block moves at least 1.9 primitives per cycle in the steady state of
the following traffic.

- Every link offers a flit in every cycle from reset.
- Every batch holds 32 unicast PRIMs, eight for each raster in a random
  order, and ends with ``eob`` on the attribute flit of the 32nd.
- Every vertex descriptor is offered before the PRIM whose record it
  pairs with is sent.
- The rasters are always ready, and each slot is read once, in the cycle
  after its descriptor is taken, and freed in that cycle.

With the same links, rasters and descriptors, unicast batches that send
each raster an equal share of their PRIMs move at least 1.95 primitives per
cycle for every batch of up to 32 PRIMs when the destinations come in a
random order, dealt in turn, or in one block for each raster with batch n
beginning its blocks at raster n mod 4, so that the four links' blocks name
four different rasters. In other block orders the four links ask for one
raster in the same cycles, and each output serves them in round robin.
These move, at worst:

- blocks in the same raster order on every link: 1.999 up to 12 PRIMs a
  batch, 1.600 with 16 and 1.103 with 32;
- blocks in a raster order drawn at random for each batch: 1.964 up to 8
  PRIMs a batch, 1.931 with 12, 1.854 with 16 and 1.607 with 32.

A raster reads one batch at a time, so a source's records for the other
rasters wait in its input queue (8 entries) and its reorder-buffer regions
(16 records each). Batches of 64 PRIMs move at worst 1.895 primitives per
cycle in a random order, 1.258 in blocks beginning at raster n mod 4, 2.000
in blocks in the same order on every link and 1.317 in blocks in a random
order. No figure is given for longer batches.

Outside reset, ``geo{s}_ready`` is low only after the input unit has stopped
taking flits, and only until it has taken the flits that its two-entry skid
buffer kept meanwhile. The input unit stops only while a flit that adds an
entry (the attribute flit of a PRIM with ``dest`` non-zero, or any flit that
ends a batch) finds ``QUEUE_DEPTH`` entries in the queue. An entry that
leaves is free from the next cycle on. An entry stays in the queue while
any of these holds:

- a raster that it names has no room for it in that source's part of the
  reorder buffer (32 flits, two for each record),
- one of its copies waits for a raster whose output another source's PRIM
  holds or is granted in that cycle, or the source is granted another
  raster in that cycle,
- one of its copies waits behind an older record of the same source for
  the same raster,
- it stands behind an entry of the same source that ends a batch and
  stays, or that leaves in the cycle after an older batch end of the same
  source,
- it ends a batch and an older entry of the same source stays, or some
  raster has no room for that source's batch end (8 per source).

A PRIM that ends its batch waits until both hold, room for its copies at
the rasters it names and room for two more of that source's batch ends at
every raster, before any copy moves. A raster that stops taking descriptors therefore stalls, after that
slack and the input queue are used, every source whose records or batch
ends it must take. A raster waits for the batch whose turn it is, whatever
the other rasters do.

Attribute bank
--------------

Each raster has a bank of 256 slots of 128 bits, used as a ring. After
reset all 256 slots are free and the first record goes to slot 0. Each
record is written to the next slot of the ring (slot 0 after slot 255), and
the raster descriptor names it. The raster holds the slot from
the descriptor's transfer until it frees it. A free always returns the
oldest slot that the raster holds, so the raster frees slots in the order
it received them. The block applies a free in the cycle after the one in
which ``attr{r}_free`` is high, and drops it if all 256 slots are free in
that cycle.
A write waits while no slot is free. A raster must free only slots that it
holds. A free while it holds none, with records written but not yet taken,
releases the oldest written slot, whose record a later write can then
overwrite.

A record's write to the bank is finished before its descriptor is offered,
so a read in the first cycle after the descriptor's transfer, or later,
returns the record.

Read port
~~~~~~~~~

A request in cycle ``t`` (``attr{r}_req_valid`` high, slot on
``attr{r}_req_slot``) gives ``attr{r}_rsp_valid`` high and the slot's 128
bits on ``attr{r}_rsp_data`` in cycle ``t + 5``, exactly. A request can be
made in every cycle and there is no ready. Reads have priority over record
writes, so requests in every cycle stop the writes, and the rasters stop
receiving descriptors, until the requests pause.

.. list-table:: Requests that meet on one slot or resource
   :header-rows: 1

   * - case
     - outcome
   * - read of a held slot
     - the record that the descriptor named
   * - read and record write at the bank in one cycle
     - the read takes the port and the write waits for the next cycle with
       no read
   * - read of a slot that the raster does not hold
     - valid data in cycle ``t + 5``, of undefined value (an older or newer
       record, or nothing written since power-up). This covers a read of a
       free slot that a record write is about to fill
   * - read requested in the same cycle as the slot's free, or earlier
     - the record that the descriptor named
   * - free while all 256 slots are free
     - dropped
   * - free and record write applied in one cycle
     - both take effect and the number of free slots is unchanged, unless
       all 256 slots were free, in which case the free is dropped
   * - descriptor offered and ``ras{r}_ready`` low
     - the descriptor stays on the port; the bank keeps writing until its
       two-entry descriptor queue is full

Vertex descriptors
------------------

The vertex redistribution crossbar sends each raster's primitive
descriptors in that raster's API order. The join unit pairs the ``n``-th
record for a raster with the ``n``-th descriptor for it, whatever their
primitive IDs. A mismatch sets bit 145 of the raster descriptor; it does
not stall and does not resynchronise, so pairing stays by position.

Each join unit holds ``JOIN_DEPTH`` records and ``JOIN_DEPTH``
descriptors (8 in the delivered block). A descriptor with no record yet waits,
and so does a record with no descriptor. A descriptor is held from its
transfer until it leaves with its record for the bank, so at most
``JOIN_DEPTH`` are taken ahead of their records. ``vtx{r}_ready`` is low in
every cycle in which ``JOIN_DEPTH`` descriptors are held. It is also low in
a cycle in which ``JOIN_DEPTH - 1`` are held if it was high in the cycle
before and no descriptor was taken then.

Reset
-----

``rst_n`` is the raster front end's shared reset. The mesh-shader units,
the vertex crossbar and the rasters are reset with the block, so after it
every source starts at batch 0 on a packet boundary and the rasters hold no
slot.

``rst_n`` is synchronised inside the block, and the block follows it five
rising edges late in both directions, as a plain delay. A release of
``rst_n`` for fewer than five cycles therefore takes the block out of reset
for as many cycles.

- From the fifth rising edge that samples ``rst_n`` low, every ready and
  valid output is low, and every input is ignored: flits, descriptors,
  ``ras{r}_ready``, requests and frees.
- Transfers in the four cycles before that may still be taken. They are
  discarded.
- ``rst_n`` must stay low for at least eight cycles.
- The block leaves reset at the fourth rising edge after the first one
  that samples ``rst_n`` high. From the cycle that begins there,
  ``geo{s}_ready`` and ``vtx{r}_ready`` are high and every port works: a
  flit, a descriptor, a request or a free in that cycle is taken. One in
  the cycle before is ignored.

After reset all 256 slots of each bank are free, the rotation starts at
source 0, and each link's state is as listed under STATE. The bank
contents are not cleared. A read that is still in the pipeline when reset
begins gives no response.

There is one clock domain and one reset, so no reset of one part alone
exists.

Scan
----

In shift mode ``scan_en`` is 1 and ``gclk`` carries the 200 MHz scan
clock. Every flip-flop of the block except the two synchroniser stages is on
one of 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, of equal length
within 5% (538 or 539 flip-flops in the delivered netlist). The SRAMs are
not on chains. ``scan_en`` also opens every clock gate. The kit's scan
flip-flop has only an inverted output, so a bit shifted in on ``scan_in[i]``
comes out on ``scan_out[i]`` after as many cycles as the chain has flops,
inverted when that number is odd. During shift ``rst_n`` and the functional
inputs have no effect on the chains. In functional mode ``scan_en`` must be
0, ``scan_in`` is ignored and ``scan_out`` carries no meaning.

Viewport clamp
--------------

A viewport index (header bits [39:36]) at or above the viewport count in
force takes the last viewport in force, the count less one, and sets the
error bit.

We clamp the index because the raster indexes its viewport table with the
descriptor's viewport index. The last viewport in force is a defined entry
of that table, and the error bit still tells the raster that the index was
out of range.

With ``N`` the viewport count in force after the cap at 16, and ``I`` the
header's viewport index:

.. list-table::
   :header-rows: 1

   * - ``N``
     - ``I``
     - viewport index
     - viewport error
   * - 0
     - any
     - 0
     - 1
   * - 1 to 16
     - below ``N``
     - ``I``
     - 0
   * - 1 to 16
     - ``N`` or above
     - ``N - 1``
     - 1

- A count of 0 leaves no viewport in force, so every primitive gets index 0
  with the error bit set.
- A STATE count of 17 to 31 acts as 16. A 4-bit index is always
  below 16 and is never flagged or changed.
- A STATE between two primitives of one batch changes the clamp for the
  second and not for the first, because each record uses the count in force
  on its link when its header arrived. For example, with a count of 8 an
  index of 10 gives 7, and after a STATE with a count of 3 in the same batch
  the same index gives 2. Both records have the error bit set.

The clamp is seen in these bits alone, and does not affect timing, order or
throughput.

.. list-table::
   :header-rows: 1

   * - where
     - viewport index
     - viewport error
   * - record, and ``attr{r}_rsp_data`` when it is read
     - [39:36]
     - [63]
   * - ``ras{r}_desc``
     - [143:140]
     - [144]
