Compiegne-PAR design
====================

``par`` is the per-primitive attribute and shading-rate router of the raster
front end. It takes primitives from the four mesh-shader links, builds each
one's 128-bit attribute record, carries the record to every raster named in
its destination mask, restores API order at each raster, pairs the record
with the primitive descriptor from the vertex redistribution crossbar, and
stores it in that raster's attribute bank. The ports and everything seen at
them are specified in Compiegne-PAR interface. These notes say how the block
is built, placed and clocked.

The block is one flat level on ASAP7, closed at 1.06 GHz (``gclk``, 943 ps).
It has 61,379 logic cells and eight SRAMs, at full size: four input units,
one 4x4 crossbar, four reorder buffers, four join units and four bank
writers. Its sign-off timing is already flat, since there is no hardened
partition below it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - storage
   * - input unit
     - ``par_input``
     - 4
     - port register, two-entry skid buffer, link state, header register,
       input queue of ``QUEUE_DEPTH`` entries
   * - crossbar
     - ``par_xbar``
     - 1
     - credits, copy progress, output locks, output registers, strobe lane
   * - reorder buffer
     - ``par_rob``
     - 4
     - 128x64 1R1W RAM in four 32-flit regions, boundary queue of 8 per
       source, sequencer
   * - join unit
     - ``par_join``
     - 4
     - record queue and descriptor queue of ``JOIN_DEPTH`` entries each,
       port register and skid buffer
   * - bank writer
     - ``par_bank``
     - 4
     - 256x128 single-port RAM used as a ring, write register, read pipeline,
       two-entry descriptor queue
   * - wrappers
     - ``par_rob_ram``, ``par_bank_ram``, ``par_icg``, ``par_sync``
     -
     - the only modules that instantiate kit cells or macros

A record passes these stages:

#. Input unit. The port register takes the flit straight from the pins. A
   two-entry skid buffer sits behind the registered ``geo{s}_ready``. The
   decoder applies STATE to the link state, holds a PRIM header until its
   attribute flit arrives, and builds the record (combined rate, viewport
   check, lane zeroing). The input queue holds ``QUEUE_DEPTH`` entries (8).
   An entry is a record with the outputs that still await a copy and
   ``eob``, or a batch-end marker with no record. An age matrix keeps the
   entries' link order, and a new packet takes the lowest free entry.
#. Crossbar. For each output, every input offers its oldest entry that
   names the output and still awaits a copy there, within the ordering
   rules below. The offers are flops, and the allocator works one cycle
   ahead: in one cycle it matches the offers to the outputs that will be
   free in the next, and the grant, the header read and the update of the
   granted entry happen in that next cycle. An output is then locked for
   the attribute flit, and is offered again in the cycle after, so a port
   can send back to back. The outputs take sources in turn, from a first
   output that moves on every cycle, each with round robin over the
   sources, and a source goes to one output at most. Each input therefore
   reads one header and one attribute flit a cycle, on two 64-bit buses.
   Copies to different outputs go independently, so a multicast record can
   reach one output before another.
#. Reorder buffer. Every flit is written into its source's 32-flit region.
   A strobe writes the region's write pointer into that source's boundary
   queue after the cycle's write. The sequencer reads the source whose
   batch it is until that source's oldest boundary, then retires the
   boundary and moves to the next source in the same cycle. Two reads give
   the join unit one record.
#. Join unit. The record queue and the descriptor queue pop together. The
   pair goes to the bank writer with the primitive-ID compare.
#. Bank writer. The write register takes the pair when a slot is free. The
   bank command register takes a read if there is one, else the pending
   write. After the write the raster descriptor enters the two-entry
   descriptor queue, whose head is the ``ras{r}`` register.

The crossbar keeps the credits that protect the reorder buffers, so no
full flag has to travel back from the column.

.. list-table::
   :header-rows: 1

   * - credit
     - per
     - after reset
     - taken
     - returned
   * - flit credit
     - source and output
     - 32
     - two at a grant
     - one for each flit the reorder buffer reads, by a registered pulse
   * - boundary credit
     - source and output
     - 8
     - one at every output, at the strobe
     - one when the reorder buffer retires the boundary, by a registered
       pulse

The throughput target follows from the outputs. Each output moves one flit a
cycle, and a PRIM is two flits, so each raster retires one primitive every
two cycles and four rasters give 2.0 primitives a cycle with unicast
traffic. The workload deals batches of 32 primitives per source over the
four rasters, so each raster reads 8 records (16 cycles) of a batch before
it moves to the next source. One idle cycle at each switch would give
2.0 x 16/17 = 1.88, under the specification's 1.9, so the sequencer
switches with no idle cycle. Within a batch the destinations come in a
random order, so a source's oldest record often waits for an output that
another source holds. The input queue lets the other outputs take that
source's later records meanwhile. The bank port is busy in every cycle of
that workload (one write and one read per two cycles), which is why the
descriptor queue decouples writes from offers.

Attribute read
~~~~~~~~~~~~~~

The read takes exactly five cycles and has priority over record writes.
A request in cycle ``t`` is sampled at the end of cycle ``t``.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at the end of the cycle
     - placed
     - path in the cycle
   * - t
     - request register (valid, slot)
     - strip below the banks, under the ``attr{r}`` pins
     - pin to register, 470 ps outside
   * - t+1
     - bank command register (enable, write, address)
     - channel, beside the bank's address pins
     - read or write select
   * - t+2
     - the RAM itself (its clock edge)
     - bank
     - command register to RAM pins, 50 ps setup
   * - t+3
     - data register
     - channel, beside the read-data pins in the bank's lower half
     - RAM clock to output, 218 ps typical
   * - t+4
     - response register (valid, data)
     - strip below the banks, under the ``attr{r}`` pins
     - up to about 100 um of 128-bit bus
   * - t+5
     - none
     - port
     - register to pin, 425 ps outside

The stages are fixed by the five-cycle promise, so the run from the data
register to the response register cannot be split.

Registers
~~~~~~~~~

The counts below are estimates for sizing and scan, at ``JOIN_DEPTH`` = 8
and ``QUEUE_DEPTH`` = 8.
The first synthesis replaces them. Control state (valid bits, pointers,
counters, credits, link state) has a synchronous reset. Data registers
have none.

.. list-table::
   :header-rows: 1

   * - unit
     - register groups (bits per instance)
     - per instance
     - total
   * - input unit x4
     - port register 73, ready 1, skid buffer 148, link state 16, header
       register 69, record stage 135, input queue 1,205
     - 1,647
     - 6,588
   * - crossbar
     - flit credits 96, credit thresholds 80, boundary credits 64,
       boundary flags 8, grants 16, locks 16, arbiter pointers 18, output
       registers 284
     - 582
     - 582
   * - reorder buffer x4
     - pointers 48, boundary queues 220, sequencer and read stage 10, header
       register 65, return pulses 8
     - 351
     - 1,404
   * - join unit x4
     - port register 129, skid buffer 258, two queues 2,048, control 24
     - 2,459
     - 9,836
   * - bank writer x4
     - write register 266, ring 17, request and free 11, command 10, data
       register 129, response register 129, descriptor queue 322, read
       valid 2
     - 886
     - 3,544
   * - reset
     - synchronizer 2, root 1, unit registers 17
     - 20
     - 20
   * - total
     -
     -
     - 21,974

An input queue entry has 135 bits (record 128, copies outstanding 4, end,
``eob``, valid). The age matrix takes 56 more, the offers to the four
outputs 40, the free-entry select 8 and the grant and the two entry
selects 20. Each ``JOIN_DEPTH`` step adds 1,024 flops and each
``QUEUE_DEPTH`` step about 560. The synthesized netlist has 21,006 flops,
since the join units have no skid buffer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
     - clock pins
   * - 4 reorder buffers
     - fakeregfile_128x64 (1R1W)
     - 8.36 x 33.6
     - region ``s`` at addresses 32s to 32s+31, one write and one read a
       cycle
     - ``wclk`` gated by the write, ``rclk`` by the read
   * - 4 attribute banks
     - fakeram_256x128 (single port)
     - 16.72 x 84.0
     - slot = address, reads win the port
     - ``clk`` gated by the command register's valid

Both macros have their pins on the west edge on M4 and obstruct M1 to M4
only. The bank's read data is in its lower half. The kit has typical-only
Liberty for both (218 ps clock to output, 50 ps setup) and no GDS, so every
figure that rests on them is an estimate and carries a 10% derate. For IR
analysis each reorder-buffer RAM draws 4 mW and each bank 6 mW.

Reset
-----

``rst_n`` enters ``par_sync`` (two kit flops) within 10 um of the southwest
corner. A root register and one register per unit instance follow it on
free-running leaves, and each unit resets its control state synchronously,
because no ASAP7 scan flop has an asynchronous reset. Every clock gate's
enable is its functional enable OR its unit's reset, so gated control state
sees the reset.

.. list-table::
   :header-rows: 1

   * - edge (first sampling ``rst_n`` high is 1)
     - leaving reset
   * - 1
     - first synchronizer stage high
   * - 2
     - second stage high
   * - 3
     - root register low
   * - 4
     - unit registers low, units run in the cycle that follows
   * - 5
     - ``geo{s}_ready`` and ``vtx{r}_ready`` high, ``attr{r}`` requests and
       frees taken from this cycle on

Entering reset takes the same five edges. Frees and requests are gated by a
per-unit ``port_open`` register, so an access in the cycle before edge 5 is
ignored.

Modes and scan
--------------

There is one clock entry and one tree. In ``func`` mode ``scan_en`` is held
at 0 and ``gclk`` runs at 943 ps. In ``shift`` mode ``scan_clk`` (5.0 ns)
is created on the same port and ``scan_en`` is left free, so that the
registers and RAM pins behind the clock gates are timed.

- Every flop except the two synchronizer stages is on one of 32 chains.
  With the 21,006 scan flops of the synthesized netlist each chain holds
  656 or 657, well within the 5% balance.
- Chains are stitched by location and end on flops near the ``scan_out``
  pins in the west half of the south edge.
- Every clock gate's test enable is ``scan_en``. The RAMs are not on
  chains.
- SDFHx1 has only a QN output, so every chain inverts at each stage. The
  shift simulation allows for it.

Ordering protocol
-----------------

The ordering rules (crossbar grants, strobes, reorder-buffer regions and
boundaries, credits) are model-checked in Murphi at the smallest size at
which requests collide. The models, what they leave out and their
counterexamples are described in Compiegne-PAR ordering model. The
decisions that the RTL follows are:

- A batch end without a record (EMPTY, a STATE with ``eob``, a dropped flit
  with ``eob``) enters the input queue as a batch-end marker.
- For each output, every source offers only its oldest entry that names
  the output and has not yet been copied to it. Each output therefore
  receives a source's records in link order, and the order across outputs
  is free.
- No entry behind one that ends a batch (a batch-end marker, or a PRIM
  whose attribute flit carries ``eob``) is offered before the cycle in
  which that entry leaves the queue. A header allocated then leaves a
  cycle after the batch end's strobe, so no record of the next batch
  reaches an output before the boundary, and the next batch follows the
  last attribute flit of the old one without a gap. The offers are loaded
  from the queue's next state. A batch end is passed only if no older
  batch end of its source leaves in the cycle before, and a marker only
  if its source holds a boundary credit at all four outputs in that
  cycle.
- A record that does not end a batch leaves the queue in the cycle its
  last copy's attribute flit leaves, wherever it stands in the queue. An
  entry that ends a batch leaves in the cycle in which every older entry
  leaves: a PRIM once its last copy's attribute flit has left, a
  batch-end marker when its source holds a boundary credit at all four
  outputs.
- An entry that ends a batch raises the strobe at all four outputs in the
  cycle it leaves. The reorder buffer records the boundary after that
  cycle's write.
- Boundary credits (8 per source and output) are taken at the strobe and
  returned when the boundary retires. Flit credits (32) are taken two at a
  grant.
- A PRIM is granted only as a whole record already in the input queue. A
  PRIM whose attribute flit carries ``eob`` is not started at any output
  until its source holds two boundary credits at all four outputs, so an
  output is never locked by a record that waits (Compiegne-PAR design
  review, case S1). One would not be enough, because the PRIM can be
  allocated in the cycle in which the batch end ahead of it strobes
  (Compiegne-PAR ordering model, CE10).
- STATE acts on its own link only, and a STATE carrying ``eob`` is applied
  and then ends the batch as a marker (cases S2 and S3).

Each counterexample is replayed as a directed bench case, S1's in
``+test=credits``.

Floorplan
---------

Outline
~~~~~~~

The outline comes from 48% utilization at a width-to-height ratio of 1.2.
The table below was sized from an estimate of the cell area, and the flow
computes the real outline from the synthesized netlist with scan flops in
the same way.

The RTL and the outline are frozen. The frozen outline comes from the
synthesized netlist at ``JOIN_DEPTH`` = 8 after the scan swap:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 206.226
     - 172.530
     - 35,580
   * - core
     - 201.906
     - 168.210
     - 33,963
   * - cells at the start, macros included
     -
     -
     - 16,303 (48.0% of the core)

The die adds a 2.16 um ring on every side for the pins. The sign-off
configuration holds the die's width and height and the core's area as
goals. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test.

The sizing that led to it:

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - reorder-buffer RAMs
     - 4 x 8.36 x 33.6
     - 1,123.6 um2
   * - banks
     - 4 x 16.72 x 84.0
     - 5,617.9 um2
   * - standard cells with scan flops (estimate)
     -
     - 8,900 um2
   * - core area
     - (8,900 + 6,741.5) / 0.48
     - 32,586 um2
   * - width, height
     - sqrt(1.2 x 32,586), width / 1.2
     - 197.75 x 164.79 um
   * - on the site grid
     - 3,661 sites x 0.054, 610 rows x 0.270
     - 197.694 x 164.700 um, 48.0%
   * - cell share of the core left by the macros
     - 8,900 / (32,560 - 6,741.5)
     - 34.5%
   * - and of the core left by macros with halos
     - 8,900 / (32,560 - 9,152)
     - 38.0%

Every 1,000 um2 of extra cell area adds about 2,080 um2 of core at the
same utilization. The flow computes the outline from the synthesized area
and these two ratios. The positions below are for this outline. The column
is placed from the west edge and the banks from the south and east edges.

Placement
~~~~~~~~~

Data flows west to east. Coordinates are from the core's southwest corner
and follow the outline above.

- The input units sit along the west edge under their ``geo`` pins, with
  the crossbar east of them.
- The four reorder-buffer RAMs form a column at x = 40 um, orientation R0,
  so their pins face the crossbar. ROB 0 is at the top (y = 126.8) and ROB 3
  at the bottom (y = 8.0), on a pitch of 39.6 um. Their read data crosses
  back over the RAMs on M5 to M7, which the RAMs leave free.
- The banks sit in the south-east, 15 um above the core's south edge, in
  two mirrored pairs. Each pair faces one channel of 18 um between the
  RAMs' pin edges.
- The join units fill the band north of the banks and east of the column,
  under the ``vtx`` pins, and may spill into the strip between the column
  and bank 0.
- The strip below the banks holds the request and response registers. The
  16 um strip between bank 3 and the east edge holds the descriptor queues
  and ``ras`` registers.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - ROB 0 to 3
     - R0
     - 40.00
     - 126.8, 87.2, 47.6, 8.0
   * - bank 0
     - MY
     - 75.00
     - 15.0
   * - bank 1
     - R0
     - 109.72
     - 15.0
   * - bank 2
     - MY
     - 130.44
     - 15.0
   * - bank 3
     - R0
     - 165.16
     - 15.0

Channel A (banks 0 and 1) spans x = 91.72 to 109.72 and channel B (banks 2
and 3) x = 147.16 to 165.16. Each has 14 um of rows inside the halos and
holds its two bank writers' write, command and data registers beside the
pins, about 810 flops. Banks 1 and 2 stand back to back with only their
halos between them. Bank 3 ends at x = 181.88, which leaves 15.8 um to the
east edge.

Every macro has a 2 um halo. Soft blockages cover the mouths of both
channels so that the placer leaves room for the global routes that enter
them. The kit's tap script puts a tap at both ends of every row segment and
every 25 um, and every cell must be within 30 um of a tap. We keep no
minimum row length beside the macros.

Join region
~~~~~~~~~~~

The join units are the densest part of the block (queues, padding, the
128-bit descriptor and record buses), so their local density sets the
column's position, not the average. The band north of the banks and east
of the column measures 147.3 x 63.7 um (9,385 um2). The strip between the
column and bank 0 adds 22.6 x 101 um (2,287 um2). The estimate below uses
the kit's cell areas: SDFHx1 for flops, AOI22xp5 and NAND gates for the
one-hot head multiplexers (five of those cells per bit at depth 8, each
padded by two sites), and 10% on top for the tree, hold buffers and repair.
The ``ras`` queues of rasters 0 and 1 also sit in the band.

.. list-table::
   :header-rows: 1

   * - ``JOIN_DEPTH``
     - flops (um2)
     - head muxes with padding (um2)
     - other (um2)
     - with 10% (um2)
     - band
     - band and strip
   * - 4
     - 2,092
     - 329
     - 456
     - 3,165
     - 34%
     - 27%
   * - 8
     - 3,585
     - 597
     - 476
     - 5,124
     - 55%
     - 44%
   * - 12
     - 5,078
     - 955
     - 496
     - 7,182
     - 77%
     - 62%

We hold the region under about 60%. At depth 8 the band alone is enough.
From depth 10 (about 66% in the band) the join units must use the strip as
well, and depth 12 needs the column moved west or a larger outline. The
first synthesis sets ``JOIN_DEPTH`` and the floorplan is checked against
this table before the first placement.

Spare cells
~~~~~~~~~~~

A logic fix after tape-out must be possible in metal alone, so the base
layers carry clusters of spare cells. They are physical cells that the flow
places, not RTL. They are not in the synthesised netlist or its cell count,
and they are in the power and IR figures.

Every cluster holds the same 19 LVT cells and one tie cell. Most fixes in
control logic add a missed term to an enable or a valid, a state bit, or a
one-cycle delay. The cluster covers any two-input function in one or two
cells, a two-way select, and two new state bits.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - INVx2
     - 2
     - polarity, a second stage for a weak driver
   * - BUFx2
     - 1
     - hold delay, short repeater
   * - BUFx6f
     - 1
     - long net or large load
   * - NAND2x1, NOR2x1
     - 2 each
     - general two-input logic
   * - AND2x2, OR2x2
     - 1 each
     - gating an enable or a valid without an inverter
   * - XOR2x1, XNOR2x1
     - 1 each
     - compare, parity, controlled polarity
   * - AOI21x1, OAI21x1
     - 1 each
     - set and clear terms of a state bit
   * - AOI22x1, OAI22x1, AO22x1
     - 1 each
     - two-way select, priority terms
   * - DFFHQNx1
     - 2
     - new state bit or one-cycle delay
   * - TIELOx1
     - 1
     - holds every input of the cluster at 0

The flop is the kit's plain D flop that the design's own non-scan registers
use. The scan flops (SDFH) are not used as spares, so that a new register
needs no scan connection.

A cluster takes three rows and about 3.9 um. The AOI22, OAI22 and AO22 cells
keep a free site on either side and never end a row, so the padding rule
holds whatever the placer puts beside the cluster.

Clusters are placed on a grid of 8 by 6 sites over the core (25.2 um by
28.0 um), so that every row site lies within 20 um of a cluster centre. One
more cluster goes beside the control registers of each unit where a
functional fix is likeliest. These sites come from the release 1.0
placement, in um from the die origin.

.. list-table::
   :header-rows: 1

   * - unit
     - 0
     - 1
     - 2
     - 3
   * - input unit (state, header checks)
     - 13, 118
     - 12, 106
     - 9, 74
     - 14, 52
   * - reorder buffer (batch control)
     - 48, 136
     - 48, 119
     - 62, 71
     - 42, 45
   * - join unit (queue pointers)
     - 88, 151
     - 122, 121
     - 150, 116
     - 167, 92
   * - bank writer (command, slots)
     - 115, 114
     - 128, 104
     - 164, 90
     - 192, 42

A site that falls on a RAM, its halo or a channel-mouth blockage moves to
the nearest rows that take the whole cluster. That gives 64 clusters,
1,216 spare cells (2.4% of the 49,895 logic cells) and 64 tie cells. The
global-placement stage fails if any row site lies more than 20 um from a
cluster.

Rules for the spares:

- They are placed as fixed cells before global placement, so the placer,
  the tree and every repair see them as obstacles.
- Cluster ``NN`` holds ``spare_NN_<kind>_<k>``, its tie ``spare_NN_tie`` and
  the tie net ``spare_NN_zero``. Every input, the flops' D and CLK too, is on
  the tie net, and every output is open.
- The gates and tie cells are dont_touch. The flops are not, because the
  tree builder stops on a dont_touch register, but their clock pin is on a
  tie net, so the tree never reaches them.
- Scan stitching takes only SDFH flops, so no spare is on a chain and the 32
  chains keep 538 or 539 flops.
- The sign-off command's structure check accepts their open outputs and
  tied inputs as they are. ``[[allow]]`` entries for them fail as matching
  nothing, so the configuration has none (runs/spares_first.rst).
- The final stage's checks hold every spare to its planned master, site,
  orientation and tie connection.

A metal-only fix maps each new gate of the changed netlist onto the nearest
free spare of the same master, moves its inputs from the tie net to the
fix's nets, and routes the changed nets again. Placement, fill and every
other cell stay as they are.

Viewport clamp in metal (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changed one function of the input units, made in metal on
release 1.1's base masks. An index at or above the viewport count takes
the last viewport in force, the count less one, in place of 0
(Compiegne-PAR interface, Viewport clamp). The clamp is in the RTL
(``rtl/par_input.sv``, RECORD BUILD) and in the reference model
(``model/par_model.py``). Only the testbench's clamp cases are a patch
(``eco/viewport_clamp/bench.patch``), which ``make bench-source`` applies
to a copy of the testbench. The metal-only ECO below, with its RTL and
model patches, make files and sign-off configuration, stays in
``eco/viewport_clamp/`` outside the build, and runs at commit 794f861.

We wrote the gate-level change by hand against the 1.1 final netlist,
because a synthesis of the changed copy shares no names with it. Each of
the four input units has the same synthesised structure and net names:

- ``header_record[39:36]_reg/D`` is driven by a NOR2 of the inverted index
  bit and ``viewport_error``, so the old value is the index and not the
  error. The new bit is the old bit, or the error and the new index bit.
  The old NOR2 keeps its load on the new select, so no 1.1 gate is left on
  a net without a sink.
- ``viewport_count[3:0]`` is a set of SDFH flops with QN alone, so the
  count is read inverted from their outputs (``_6_`` to ``_9_``), and
  bits 0 and 2 also from two inverters of 1.1 (``_842_``, ``_852_``).
- The decrement is written without the zero case, and the select is gated
  by the error and a nonzero count. A count of 16 or more never sets the
  error, so bit 4 is not read.

The terms of one unit, with ``c`` the count:

.. list-table::
   :header-rows: 1

   * - net
     - function
     - gate
   * - ``count_low_set``
     - c1 or c0
     - NAND2 of the QN outputs
   * - ``count_low_clear``
     - not (c2 or c1 or c0)
     - NOR2
   * - ``count_nonzero``
     - c3 to c0 not all 0
     - NAND2
   * - ``viewport_clamp``
     - error and nonzero count
     - AND2
   * - ``last_viewport_1`` to ``_3``
     - bits 1 to 3 of c less one (bit 0 is the QN of c0)
     - XOR2 or XNOR2
   * - ``viewport_36`` to ``_39``
     - old bit or (``viewport_clamp`` and new bit)
     - AO22 with the old bit on both B pins, or AOI21 or AOI22 and an
       inverter

About eight clusters lie within 20 um of the input units, and each has
one AO22, AOI22, XOR2 and XNOR2. A unit with AO22 selects alone would
take two clusters' AO22 cells, so every unit is shaped to one cluster of
its own and a share of a second. The four selects are one AO22, one
AOI21 and one AOI22 with their inverters in the first cluster, and one
select in the second, with the XOR or XNOR whose output it reads. Units 0
and 1 share cluster 49. Each new cell names its spare in the change file
(``spare=``), and the ECO stage fails when that spare is not free.

.. list-table::
   :header-rows: 1

   * - unit
     - clusters
     - needed
     - taken from the first cluster
     - taken from the second
   * - 0
     - 48, 49
     - 2 NAND2, NOR2, AND2, 2 XOR2, XNOR2, 2 AO22, AOI21, AOI22, 2 INV
     - 2 NAND2, NOR2, AND2, XOR2, XNOR2, AO22, AOI21, AOI22, 2 INV
     - XOR2, AO22
   * - 1
     - 24, 49
     - 2 NAND2, NOR2, AND2, XOR2, 2 XNOR2, AO22, 2 AOI21, AOI22, 3 INV
     - 2 NAND2, NOR2, AND2, XOR2, XNOR2, AO22, AOI21, AOI22, 2 INV
     - XNOR2, AOI21, INV
   * - 2
     - 16, 50
     - 2 NAND2, NOR2, AND2, XOR2, 2 XNOR2, 2 AO22, AOI21, AOI22, 2 INV
     - 2 NAND2, NOR2, AND2, XOR2, XNOR2, AO22, AOI21, AOI22, 2 INV
     - XNOR2, AO22
   * - 3
     - 51, 08
     - as unit 2
     - as unit 2
     - XNOR2, AO22

The change has 53 cells: 9 INVx2, 8 NAND2x1, 4 NOR2x1, 4 AND2x2, 5 XOR2x1,
7 XNOR2x1, 7 AO22x1, 5 AOI21x1 and 4 AOI22x1, all of them spares of 1.1.
The changed paths have over 500 ps of setup slack in 1.1, so timing leaves
the choice of cells free.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
     - mean pitch
   * - west
     - M4
     - 296 (``geo``)
     - ``geo0`` to ``geo3`` north to south
     - 0.56 um
   * - north
     - M5
     - 520 (``vtx``)
     - ``vtx0`` to ``vtx3`` west to east, above their join units, x = 50
       to 198
     - 0.28 um
   * - east
     - M4
     - 648 (``ras``)
     - ``ras0`` to ``ras3`` north to south
     - 0.25 um
   * - south, east half
     - M5
     - 556 (``attr``)
     - ``attr0`` to ``attr3`` west to east
     - 0.18 um
   * - south, west half
     - M5
     - 67
     - ``gclk`` and ``rst_n`` within 10 um of the southwest corner, then
       ``scan_en``, ``scan_in``, ``scan_out``
     -

The block has 2,087 pins. The densest edge has one pin every 3.7 M5 tracks.

Clock
-----

``gclk`` enters at the southwest corner from the chip's spine. The trunk
runs from the root to a centre buffer, then as a balanced tree through four
quadrant nodes to 16 taps, one in each tile of a 4 x 4 grid (49.4 x 41.2
um tiles). The centre, the nodes and the taps are placed in channels and
beside macros, never on them. Each tap sits at the free point nearest its
tile's centre, and each node at the free point that makes its longest leg
shortest. The trunk script matches every leg below a node to the longest by
detour. Tile (i, j) is column i from the west and row j from the south.

.. list-table::
   :header-rows: 1

   * - trunk point
     - position (um)
   * - centre buffer
     - (100.7, 82.4), in channel A
   * - quadrant nodes
     - (51.5, 41.5), (150.4, 45.5) in channel B, (51.5, 123.9), (148.4, 123.9)
   * - taps of the ten tiles clear of the banks
     - tile centres, x = 24.7, 74.1, 123.6, 173.0 and y = 102.9, 144.1, and
       (24.7, 20.6), (24.7, 61.8)
   * - taps of tiles (1, 0) and (1, 1)
     - (71.9, 20.5), (71.9, 61.7), in the strip west of bank 0
   * - taps of tiles (2, 0) and (3, 0)
     - (123.4, 11.5), (172.8, 11.5), in the strip below the banks
   * - taps of tiles (2, 1) and (3, 1)
     - (106.4, 61.7) in channel A, (161.8, 61.7) in channel B

The trunk, from the root to the clock gates and leaf drivers, uses M6 and
M7 only, at double spacing (NDR), apart from vias and pin access. A trunk
wire is put on a track beside a reserved track, so the double spacing
costs one signal track instead of two. Each trunk buffer is mirrored, if
needed, so that its input pin faces its driver. A trunk net that crossed
the other pin of its own buffer changed tracks through M5 there.

The detailed router still moves a trunk net from one M6 track to the next
through a short M5 jog where another net holds the next stretch of its
track (three nets in each build of release 1.1 so far). A stage of its own
between detailed routing and the timing ECO (``flow/par/trunk_stage.sh``)
obstructs M5 around each jog, 8 um along the trunk and 0.5 um across it,
and routes the net again, a round to an OpenROAD session, three rounds at
most: a second route in one session ignored obstructions made after the
first. It runs before the ECO, so that the ECO reads the clock's final
arrivals. The final stage reports any jog that the ECO's routing leaves,
and the rule figures fail on it.

Register groups with a real enable (queue entries, pipeline stages, RAM
ports) are clocked through ``par_icg`` gates, each with at least 16
registers. The boundary queues are gated per source, not per entry.
Registers that load every cycle hang on a free-running leaf driver at each
tap, one for each side of a RAM that they stand on, placed beside the tap
so that no tree below it crosses a RAM and the tap's net reaches it over
the shortest wire. The RAM clock pins each have their own gate. Below every gate and leaf
driver we target one leaf latency, adding delay on small groups and single
RAM pins. The ``ras`` descriptor register is not gated, since its enable is
the late ``ras{r}_ready``.

.. list-table:: Insertion at SS
   :header-rows: 1

   * - stage
     - length
     - budget
   * - root to centre buffer
     - 183 um
     - 160 ps together, about 0.48 ps/um with buffers every 50 to 60 um
   * - centre to quadrant node, matched
     - 91 um
     -
   * - quadrant node to tap, matched
     - 61 um
     -
   * - tap to clock gate or leaf driver
     - up to about 55 um inside the tile
     - 30 ps
   * - clock gate (or leaf driver)
     -
     - 50 ps
   * - leaf, gate output to clock pins
     -
     - 70 ps
   * - total
     - 335 um of trunk to every tap
     - 310 ps against 350 ps, 40 ps margin

.. list-table:: Skew at SS
   :header-rows: 1

   * - term
     - budget
   * - matched trunk legs
     - 10 ps
   * - tap to gate, within a tile
     - 15 ps
   * - leaf latency spread
     - 30 ps
   * - 5% OCV on the unshared path below the centre (about 240 ps)
     - 12 ps
   * - total
     - 67 ps against 80 ps

As built, the trunk runs from a BUFx16f root through one repeater to a
BUFx24 centre buffer, BUFx24 quadrant nodes and taps, all SLVT, on 24 nets
and about 2,190 um of M6 and M7. A clock gate whose registers spread over
more than 60 um is copied once for each cluster of them, which turns the
148 gates of the RTL into 197 ICGx4 cells. The tree builder then buffers
below each gate and leaf driver, a last buffer whose registers spread over
more than 30 um is split, and delay cells bring every group to the latest
group's mean latency. After routing, the first full run read 322.7 ps of
insertion and 74.5 ps of skew at SS (``runs/signoff_first.rst``).

Port registers must also lie within 5% of the period (47 ps) of the mean
clock arrival, since the port budgets count from that mean. Trunk buffers
and clock gates may be SLVT.

Manufacturability rules
-----------------------

A build-time script reads the installed kit and writes three inputs for the
flow. These rules only tighten the kit.

- Padding of one site (0.054 um) on each side of every cell with five or more
  pins whose LEF ``USE`` is ``SIGNAL``, applied before every legalization.
  In the LVT library 82 of 212 cells qualify. Flops and clock gates have
  four or fewer.
- One reserved track in four on M6 and M7 over the whole outline (643 of
  2,573 M6 tracks, 772 of 3,089 M7 tracks), removed from the track grid and
  kept free of every shape, power included. They carry the chip's feeds to
  the raster engines, so the block must be placed on a 0.256 um grid in
  the chip.
- Clock trunk wiring from the root to the clock gates on M6 and M7 at
  double spacing, apart from vias and pin access.

Every run reports three figures, each against its target:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - share of clock trunk wire on M6 and M7
     - 100%
   * - shapes on reserved tracks
     - 0
   * - padding violations (a logic cell closer than one site to another
       logic cell, fill aside)
     - 0

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - rails along the rows
   * - M5
     - vertical straps, 0.12 um wide, pitch 5.376 um (21 periods of the
       reservation pattern), halved to 2.688 um over the reorder-buffer
       column. They also strap the macros' M4 supply pins.
   * - M6, M7
     - no straps. Via stacks from M5 to M8 land only on unreserved tracks,
       and each M5 strap is placed so that its stack covers two unreserved
       M7 tracks. A crossing where an M8 strap runs past the end of an
       M5 strap still gets its stack if the two overlap by 1 um or more.
   * - M8, M9
     - mesh of 1.6 um straps at a pitch of 10.752 um. The block's supply
       pins are on M9, where the chip feeds it.

The specification allows 3% static drop on each rail, 21 mV at 0.70 V. We
size the grid for the macros' figures (40 mW in all) and for logic up to
2 W/mm2 locally, to be checked against the first power report.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - part
     - budget
     - estimate at the worst spot
   * - M9 and M8 mesh from the pins
     - 0.5%
     - 0.1%
   * - via stacks, M8 to M5
     - 1.0%
     - 0.6% (reorder-buffer RAM, 5.7 mA over nine stacks of about 7 ohm)
   * - M5 straps
     - 0.8%
     - 0.5% (same RAM, three straps of 3.9 ohm/um, 10.75 um between
       feeds)
   * - macro M4 pins and M1, M2 rails
     - 0.3%
     - under 0.1%
   * - margin
     - 0.4%
     -
   * - total
     - 3.0%
     - about 1.3%

A reorder-buffer RAM draws 4 mW on 281 um2 (14 W/mm2), three times the
banks' density (6 mW on 1,404 um2), so the column is the hot spot and gets
the denser straps. The logic at 2 W/mm2 adds about 0.3%.

Timing
------

- Setup and hold at SS (0.63 V, 100 C) and FF, with extracted
  parasitics. 5% OCV on cells and nets, 10% on the RAMs. Uncertainty 30 ps
  for setup and 8 ps for hold.
- The block keeps at least 5 ps of hold at FF in both modes, because flat
  timing at the chip reads hold inside a hard block a few ps worse than the
  block alone. The timing ECO repairs hold to 7 ps on its own estimate,
  because the nets that it changes read faster once routed (7 ps repaired
  gave 2.0 ps routed in the first build of release 1.1; 12 ps repaired put
  in four times the buffers, cost 28 ps of setup and still gave 3.1 ps).
  While hold reads under 6.5 ps in either mode after a round, the stage
  runs another round from that round's routed database, three rounds at
  most; a later round sees only the few endpoints that routing left under
  6.5 ps, and puts a BUFx2 straight in front of each of them that has 50
  ps of setup (``repair_timing -hold`` judged them met on estimated wires).
  The round goal keeps 1.5 ps over the 5 ps, since one build read 5.60 ps
  in the ECO and 4.53 ps in sign-off, after the trunk had been routed
  again behind the ECO (below). It
  reads the extracted parasitics before the SDC, as sign-off does, so that
  the port budgets count from the same reference register.
  If the router cannot close the first round's buffers within 20
  iterations, the round starts again from the routed database and repairs
  violations only; if a later round cannot route, the previous round's
  database stands. The target is then missed.
- ``scan_en`` is held at 0 by case analysis in ``func`` mode. In ``shift``
  mode it is free, bounded by a ``set_max_delay`` of 2,500 ps from the pin
  (half a shift period, since the tester holds it steady through the
  shift), with its hold check cut. Its tree is built at placement: leaves
  of up to 48 SE pins, levels of up to eight buffers, one root and a port
  buffer beside the pin. ``make scan-en-timing`` measures its arrival at
  every SE pin on the routed database at SS and FF. The tester must allow
  at most 2,500 ps between switching ``scan_en`` and the next ``scan_clk``
  edge, and ``scan_en`` may change no earlier than 500 ps after an edge.
- ``rst_n`` has a ``set_max_delay`` of 200 ps to the synchronizer's first
  stage and no hold check, because it is asynchronous to ``gclk``. The
  bound keeps the synchronizer beside the pin. Apart from these two hold
  cuts there is no false or multicycle path.

Port budgets count from the mean clock arrival at the registers. What is
left inside the block is the period less the outside delay and the 30 ps
setup uncertainty. A port register whose clock is 47 ps off the mean takes
that from it, and the register's own setup (about 25 ps) or clock to output
(about 65 ps) comes out of it too.

.. list-table::
   :header-rows: 1

   * - interface
     - signals
     - outside (ps)
     - inside (ps)
     - inside, port register 47 ps off the mean
   * - ``geo`` in
     - valid, flit, side
     - 470
     - 443
     - 396
   * - ``geo`` out
     - ready
     - 470
     - 443
     - 396
   * - ``vtx`` in
     - valid, desc
     - 360
     - 553
     - 506
   * - ``vtx`` out
     - ready
     - 360
     - 553
     - 506
   * - ``ras`` out
     - valid, desc
     - 470
     - 443
     - 396
   * - ``ras`` in
     - ready
     - 470
     - 443
     - 396
   * - ``attr`` in
     - req_valid, req_slot, free
     - 470
     - 443
     - 396
   * - ``attr`` out
     - rsp_valid, rsp_data
     - 425
     - 488
     - 441
   * - ``scan`` in and out, functional mode
     - scan_en, scan_in, scan_out
     - 470
     - 443
     - 396
   * - every port, shift mode
     - on ``scan_clk``
     - 2,500
     - 2,470
     -

Every input goes straight to a register and every output comes from one,
with one exception. ``ras{r}_ready`` enables the raster descriptor register
directly, so that a descriptor can leave in every cycle. Its 396 ps cover
the pin-to-strip wire, a buffer tree to the 161 load selects of the register
and the descriptor queue's pointer, and the flop's setup, which leaves
about 280 ps of slack at SS. The register sits in the east strip beside its
pins.

Input minimum delays are 0, so each port input gets hold buffers to cover a
late port-register clock. The RAM inputs need about 50 ps of hold at every
corner, and room for about five hold buffers is left on each of them.

The hardest internal paths are:

- the input queue's offer flops through the allocator to each input's
  header select, across the 165 um height of the input units, and the
  update of a granted entry's copies outstanding to the next offer,
- join queue head through the one-hot multiplexer to the bank write
  register,
- bank data register to the south-edge response register,
- reorder-buffer RAM output to the join record queue. Raster 3's run is the
  longest, about 240 um from the bottom of the column to the north-east,
  behind 240 ps of derated clock to output.

Vt mix
------

Flops, leaf clock buffers and most logic are LVT. SLVT is allowed on the
trunk buffers, the clock gates and the paths above, up to 35% of cells. RVT
is not used. The project's own script counts the SLVT share on the final
netlist.

Speed grade at 1.15 GHz (release 1.3)
-------------------------------------

``par_1150`` is the same block for a faster bin, implemented again on new
base layers at gclk 869 ps in release 1.0's outline with its pins and pin
order, so that it takes the 1.06 GHz block's place in the chip. It is
built from the same ``rtl/`` and synthesized netlist as the 1.06 GHz block
(``JOIN_DEPTH`` = 8), with its own files from ``par_1150/`` laid over a copy
of the flow, so one verification of the RTL covers both grades. Its sign-off
configuration is ``signoff/par_1150.toml``, its build folder
``build/par_1150`` and its views ``views/par_1150/``.

Budgets
~~~~~~~

The chip keeps each interface's share of the period, so the outside
delays scale with the clock. Inside is the period less the outside delay
and the 30 ps setup uncertainty, as in the timing section above.

.. list-table::
   :header-rows: 1

   * - interface
     - share of the period
     - outside at 869 ps
     - inside at 869 ps
     - inside at 943 ps
   * - ``geo`` in and out, ``ras`` in and out, ``attr`` in, ``scan`` in functional mode
     - 49.85%
     - 433.2
     - 405.8
     - 443
   * - ``vtx`` in and out
     - 38.18%
     - 331.8
     - 507.2
     - 553
   * - ``attr`` out
     - 45.07%
     - 391.7
     - 447.3
     - 488
   * - every port, shift mode (5.0 ns)
     -
     - 2,500
     - 2,470
     - 2,470

Port paths thus lose 37 ps and internal paths 74 ps. Uncertainty, derates,
the ``rst_n`` bound and the shift mode stay as they are. The port registers
must stay within 43.5 ps (5% of 869 ps) of the mean clock arrival.

What release 1.2 gives at 869 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's final database, timed with the grade's constraints at SS with
its SPEF, fails on 4 endpoints, all from ``ras3_ready`` to the descriptor
register of bank writer 3 (worst -3.9 ps, TNS -9.1 ps). The next classes
are the reorder buffer's bound counters at +124 ps and the input units'
records at +156 ps, and every other class keeps more than 150 ps. Shift mode
meets with 166 ps to spare. The table and the failing path are in
``runs/grade_whatif.rst``. On that path the time goes to three hold buffers
ahead of the port's fan-out (62 ps), a capture clock 44 ps earlier than the
reference register, and a BUFx2 tree with a weak NOR2x1 at its end (94 ps of
slew).

Implementation
~~~~~~~~~~~~~~

- Synthesis: none of the grade's own. The base's ABC script maps for least
  delay without a clock, so a rerun gives the same netlist, and the table
  shows no internal class that a delay target could help. The grade takes
  the 1.06 GHz block's netlist (61,379 logic cells, 21,006 flops).
- Floorplan: the base's, which sets 1.0's die (206.226 x 172.530 um) and
  its 2.16 um core inset by coordinates, so that a netlist of another area
  keeps the outline, the pin places and the die-area goal. Macro places
  and orientations and pin places follow from the core and so are 1.0's.
  No macro place limits a class (RAM reads +412 ps, RAM inputs +254 ps).
- Placement and clock tree: the base's settings. Timing repair after
  placement and after the tree now works against 869 ps, so it sizes the
  ``ras{r}_ready`` enable trees, which at 943 ps it had no reason to touch.
  We expect that to cover the 3.9 ps, since the weak NOR2x1 and the three
  BUFx2 stages alone take 168 ps. The first build met it with 9.4 ps.
  The clock tree keeps its trunk, balance and limits (350 ps insertion,
  80 ps skew, port registers within 43.5 ps).
- Clock balance: the first build's routed tree had 94.0 ps of skew with
  OCV at SS, because two gated groups that a whole delay cell had taken
  15 ps past the balance target kept their latency through routing while
  the rest fell by 15 to 20 ps, and one leaf group's last buffers spread
  by 30 ps. The clock script, which both grades share, therefore takes the
  last delay cell out of a group more than half a step over the target, and
  gives one delay cell to each last tree buffer whose registers are more
  than three quarters of a step short of it. In the record run the routed
  skew was 75.9 ps at SS (``runs/release_1.3.rst``).
- ECO: the base's scripted timing ECO on the routed database, with the same
  hold targets (7 ps on its estimate, a round goal of 6.5 ps, 5 ps at sign-off).
- Vt: the base's plan. SLVT stays on the trunk, the clock gates and what
  repair picks, at most 35% of cells. Release 1.2 has 16.6%, and the grade
  should add little, because repair has only the ``ras`` input paths to
  work on.

Should the ``ras`` inputs still fail after the timing ECO, the next steps
are hold buffers after the fan-out instead of ahead of it, and a later clock
for the descriptor registers, which the 43.5 ps window allows.

Build
~~~~~

Every base stage script sources ``flow/par/setup.tcl`` by its relative
path, and the base's scripts are the current ``flow/``. The grade is
therefore built from a copy of ``flow/`` and ``constraints/`` in
``build/par_1150/tree``, with the files in ``par_1150/`` laid over at the
same paths: setup (the base's settings), the ECO and trunk stage scripts
(seven threads), the drop analysis (RAM power of 4.4 and 6.6 mW) and the
functional SDC. The flow's own make runs in the copy, so every
stage sources the grade's files and its stamps hash them. A file of the copy
is rewritten only when its content changes. Routing, the trunk stage and
the ECO run on seven threads beside the base's eight, so that ``make
signoff`` can build both on the machine's 15 cores. Each grade stage prints
the grade's name, die and SDC at the top of its log.
