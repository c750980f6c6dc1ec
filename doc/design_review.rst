Compiegne-PAR design review
===========================

Before any RTL was written, the design was taken apart by working concrete
cases through it: ordinary traffic, limits, errors and mode changes, and
the area, clock, power and timing budgets. Every fault below was shown with
a failing case, and every fix is now part of Compiegne-PAR design and
Compiegne-PAR interface. Cases R1 to R10 came from the first pass. S1 to S3
came from a second pass over the corrected design, aimed at the ordering
rules. Q1 came from the workload run with destinations in a random order,
and its fix changes the input queue and the crossbar. Q2 came from the
workload's batches of eight, and its fix changes the input queue's leaving
rule and offers.

Bench runs are named by their plusargs (``+test=credits``). The ordering
models are the Murphi models described in Compiegne-PAR ordering model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - Free space in the reorder buffers was signalled by registered flags,
       a few cycles late. A region with 2 free flits accepts two PRIMs back
       to back and overwrites unread flits. A source that sends EMPTY on
       consecutive cycles pushes a ninth entry into a full boundary queue,
       and order at that output is lost until reset.
     - The crossbar keeps 32 flit credits and 8 boundary credits per source
       and output, taken at the grant and at the strobe and returned by a
       registered pulse for each flit read and each boundary retired.
     - - ordering models, message level (any return latency) and pipeline level (space flags overflow the boundary queue and a region without credits)
       - ``+test=credits`` (raster held not ready while a source sends runs
         of EMPTY and fills its regions)
   * - R2
     - high
     - The batch-end strobe was raised at the pop, which came with the last
       copy's header. A batch ending on a unicast PRIM put the boundary
       between header and attribute flit, and every later record of that
       source at that output was misframed.
     - The strobe is raised in the cycle the flit carrying ``eob`` leaves
       for its last destination, and the boundary is recorded after that
       cycle's write.
     - - ordering model, pipeline level
       - ``+test=batch_end`` (batches ending on unicast and multicast PRIMs)
       - ``+test=multicast``
   * - R3
     - high
     - With a registered ``ras{r}_ready`` a descriptor could not be replaced
       back to back, and offering it in the cycle after its write tied
       writes to offers. Reads one cycle after acceptance then collided
       with every other write, which gave 2 records in 5 cycles and 1.60
       primitives per cycle for the block.
     - ``ras{r}_ready`` enables the descriptor register directly, and a
       two-entry descriptor queue after the bank write lets a write take
       any cycle that no read uses.
     - - ``+test=workload``, with each record read one cycle after its
         descriptor is taken (``FIGURE prims_per_cycle`` at least 1.9)
       - ``+test=bank``
   * - R4
     - high
     - Bad input stalled or reordered the block for good. A PRIM with a
       zero mask never popped, so its batch never ended and all four
       outputs stopped. An EMPTY without ``eob`` lost a boundary and moved
       its source one turn early at every output. Reserved types had no
       length.
     - The input unit drops a PRIM with a zero mask and any flit of a
       reserved type (one flit), and still ends the batch on ``eob``.
       EMPTY always ends its batch. The outcomes are listed in
       Compiegne-PAR interface.
     - - ``+test=bad_packets``
       - ordering model, message level, in which an unexpected message is
         an error
   * - R5
     - high
     - A reset in mid-traffic restarted the ring at 256 free slots while
       the raster still freed 40 old ones (296 in all), a source in the
       middle of a PRIM sent its attribute flit as a header, and the
       rotation restarted at source 0 while sources were mid-batch.
     - ``rst_n`` is the raster front end's shared reset, so the neighbours
       restart with the block (sources at batch 0 on a packet boundary,
       rasters holding no slot). A free with all slots free, and anything
       captured during reset, is dropped.
     - ``+test=reset`` (reset in mid-traffic with the neighbour models
       reset too, and each port used in the first cycle after reset)
   * - R6
     - medium
     - Gated registers never saw the synchronous reset. The free-slot
       count's gate opens only on a free or a write, so from a random
       power-up state it can read 0 and the writer never writes, and a
       stale valid stays high.
     - Every clock gate's enable is its functional enable OR its unit's
       reset. The reset registers run on free-running leaves.
     - - gate-level runs from random starts
       - the four-state run after reset
   * - R7
     - medium
     - Scan ports had no functional budget and the other ports no shift
       budget, but the kit's scan flops time D and SI whatever ``scan_en``
       holds, so the specification's port limits apply in both modes.
       Chains could end on the synchronizer's first stage.
     - Port budgets are given for both modes. Chains end on flops near
       ``scan_out``, and the synchronizer stages are on no chain.
     - - early sign-off run in both modes
       - clock-domain crossing check
       - scan shift simulation through every chain
   * - R8
     - high
     - The join region, 118 x 64 um between a column at x = 70 um and the
       banks, needed 4,740 um2 at ``JOIN_DEPTH`` 8: 63% density, 73% with a
       reset on every flop, 91% at depth 12, while the west half sat near
       21%.
     - The column moved to x = 40 um, only control state is reset, padding
       counts only ``USE SIGNAL`` pins, and the join region's density is
       estimated before placement and held under about 60%. Not taken:
       fixing ``JOIN_DEPTH`` at 8, because 4 to 12 are accepted and setting
       it is sizing, not added logic.
     - - density and congestion maps of the first placement
       - the floorplan check in CI
   * - R9
     - high
     - The clock reached 375 ps of insertion at SS (tap to 20 gates about
       55 ps, a gate with 20 fF about 65 ps), leaf latencies spread from 30
       to 140 ps, over 80 ps of skew, and the centre and about half the
       taps fell on RAMs.
     - Centre and taps are placed beside macros with matched legs, the
       budget is 160 + 30 + 50 + 70 = 310 ps, every gate output gets one
       leaf latency, every gate has at least 16 registers, and trunk
       buffers and gates may be SLVT.
     - insertion and skew measured on the clock-tree database at SS, TT
       and FF
   * - R10
     - medium
     - A rule of no row under 14 um beside a macro ruled out the 16 um
       channels (12 um of rows inside 2 um halos), and widening them pushed
       the banks into the column.
     - Rule dropped. The kit's tap script taps both ends of every row
       segment, channels are at least 18 um, and every cell lies within
       30 um of a tap.
     - tap distance in the early sign-off run in CI
   * - S1
     - high
     - An output locked by a PRIM that waits for a boundary credit
       deadlocks the block. Source 0 is late with batch 0. Source 1 sends
       eight EMPTY batches (1, 5, ... 29) and holds all 8 of its boundary
       credits at every output. It then sends batch 33, one PRIM to raster
       0 with ``eob`` on its attribute flit. The header leaves and locks
       output 0, the attribute flit cannot leave, and source 0's batch 0
       PRIM for raster 0 can never use output 0.
     - A PRIM is granted only as a whole record already in the input queue.
       A PRIM whose attribute flit carries ``eob`` is granted only when its
       source holds two boundary credits at all four outputs.
     - - ordering model, pipeline level
       - ``+test=credits``, which replays the case
   * - S2
     - medium
     - STATE changes only its own link, and nothing required every source
       to send it. A draw's STATE sent only on link 0 leaves the batches of
       sources 1 to 3 built with the old state.
     - Compiegne-PAR interface states that STATE affects only its own link
       and that every source must send a draw's STATE before its own first
       primitive of that draw. This is an integration rule for the
       mesh-shader units.
     - - ``+test=state``
       - the reference model's STATE cases
   * - S3
     - high
     - A batch whose last flit is a STATE carrying ``eob`` had no defined
       end.
     - A STATE carrying ``eob`` is applied and then ends the batch as a
       batch-end marker, under the boundary-credit and strobe rules of
       EMPTY.
     - - ``+test=batch_end``
       - ``+test=state``
       - ordering model, message level
   * - Q1
     - high
     - Each input unit kept an in-order queue of two whole packets, and the
       crossbar requested and popped for its head alone. A head that waits
       for an output held by another source's PRIM holds back every packet
       behind it, even one for an idle output whose region has room.
       Unicast batches whose 32 destinations come in a random order (eight
       for each raster) move 1.29 primitives per cycle, and batches that
       send each raster's eight in one block 0.56, where at least 1.9 is
       required.
     - The input queue holds ``QUEUE_DEPTH`` (8) packets. For each output
       each source offers its oldest entry that still owes that output a
       copy, looking no further than the first entry that ends a batch.
       The crossbar allocates these registered offers a cycle ahead, one
       output at most a source. A record that does not end a batch leaves
       once its last copy has gone, wherever it stands. An entry that ends
       a batch waits for every older entry and strobes as it leaves,
       and a PRIM that ends a batch is offered only with two boundary
       credits at every output.
     - - ``+test=workload`` with each batch's destinations in a random
         order (``FIGURE prims_per_cycle`` at least 1.9)
       - ordering models, message and pipeline level (``messages_unicast``,
         ``pipeline_queue``, ``pipeline_queue_deep``, and the runs of CE7
         to CE9)
   * - Q2
     - high
     - With Q1's fix a batch end left only as the oldest entry, in the
       cycle after the last older record had left, and nothing behind it
       was offered before the cycle after that. Every output idled two
       cycles at each batch end. Unicast batches of eight PRIMs, two for
       each raster dealt in turn, move 1.778 primitives per cycle, and
       batches of 32 1.939.
     - A batch end leaves in the cycle in which every older entry leaves,
       with the last record's attribute flit. Entries behind it are offered
       from the cycle it leaves, so their first header follows its strobe
       by one cycle. The offers are loaded from the queue's next state. A
       batch end is passed only if no older batch end of its source leaves
       in the cycle before, and a marker only on a boundary credit at every
       output in that cycle. A PRIM that ends a batch still asks for two
       boundary credits, because it can be allocated in the cycle that the
       batch end ahead of it strobes.
     - - ``+test=workload``, batches of eight dealt in turn (at least 1.9)
       - ordering model, pipeline level (``pipeline_batches``,
         ``pipeline_queue``, ``pipeline_queue_deep``,
         ``pipeline_marker_chain``, ``pipeline_end_then_prim``, and the
         runs of CE10 and CE11)

Two further points were raised that are not faults. The workload leaves a
reorder buffer no slack, so its switch from one source to the next must
take no idle cycle (one idle cycle at each switch gives 1.88 primitives per
cycle). This is covered by ``+test=workload``. After a primitive-ID
mismatch the join unit keeps pairing by position, which Compiegne-PAR
interface states as the outcome. This is covered by ``+test=mismatch``.

Traffic from every source to every raster at random, with bad packets,
STATE and stalls mixed in, is run as ``+test=random``.

Release 1.2: viewport clamp in metal
------------------------------------

Release 1.2 replaces an out-of-range viewport index by the last viewport
in force (Compiegne-PAR interface, Viewport clamp) and is
made in metal alone on release 1.1's base layers. The cases of the change
itself come first. E1 to E5 came from one review pass over the ECO plan,
aimed at the ECO stage, the sign-off command and the RTL.

The bench cases are the clamp table of the STATE run (``+test=state``),
which sends each case on all four links and checks it at every raster
descriptor and bank read. Model tests are named as in
``model/test_par_model.py`` of the changed copy.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - high
     - A viewport count of 0 would give index 15 if the decrement ran
       unguarded (0 less 1).
     - The index stays 0 and the error bit is set. The gate-level select
       is gated by a nonzero count.
     - ``+test=state`` count 0 cases, ``clamp_count_0_gives_index_0_with_error``,
       ``equiv`` in the ECO's sign-off
   * - C2
     - medium
     - A count above 16 (17 to 31) must act as 16. Read as a 5-bit count
       less one, it would clamp an index to a wrong value.
     - A count of 16 or more never sets the error, so the select is never
       taken and bit 4 is not read.
     - ``+test=state`` counts 16, 17 and 31, ``clamp_count_above_16_acts_as_16``
   * - C3
     - high
     - A STATE between two primitives of one batch changes the count. A
       primitive must be clamped to the count in force when it arrived.
     - The count register is read in the cycle that the header register
       loads, as in release 1.1.
     - ``+test=state`` batches with a count change inside, on every link,
       ``clamp_follows_state_between_primitives_of_one_batch``
   * - C4
     - medium
     - The error bit (record bit 63, descriptor bit 144) must not change
       with the clamp.
     - The error net keeps its 1.1 driver and loads, and gains one load.
     - Every ``+test=state`` clamp case checks the error bit,
       ``equiv`` in the ECO's sign-off
   * - C5
     - medium
     - An index below the count must pass unchanged.
     - The select keeps the old bit, which is the index when there is no
       error.
     - ``+test=state`` indices below the count, ``clamp_index_in_range_unchanged``,
       the random runs
   * - C6
     - medium
     - The selects add delay on ``header_record[39:36]``, and the new wire
       adds load to the count flops' outputs, which also feed scan hops.
     - The changed paths had over 500 ps of setup slack in 1.1. The ECO
       stage reports setup and hold at every changed endpoint and every
       register input on a changed net, before and after, and slew and
       load of each changed net against its limits.
     - ECO stage report, ``slack`` and ``electrical`` in the ECO's sign-off
   * - E1
     - high
     - A select that takes over ``header_record[36..39]_reg/D`` leaves each
       1.1 gate that drove that pin on a net with no sink. The stage's
       route skips a one-pin net, and the parasitic annotation check of
       the ECO, model check and scan_en timing accepts an unannotated
       driver only when it is on no net, so the stage stops.
     - Each new bit is the old bit OR (error AND clamp), with the old bit
       as an input of the select (both B pins of an AO22, or the B pin of
       an AOI21 or AOI22), so every 1.1 driver keeps a load.
     - The ECO stage on the built base, ``model-check`` and
       ``scan-en-timing`` on its database
   * - E2
     - high
     - The bench already has twelve runs, the command's most. A new run
       for the clamp cases fails the design check in CI and at sign-off.
     - The clamp cases are in the STATE run. All twelve runs take about
       1 s of simulation, within the 40 s allowed.
     - ``check-clamp`` in CI (``signoff run --only design,bench`` on the
       changed copy)
   * - E3
     - high
     - About eight clusters lie within 20 um of the four input units. The
       stage mapped in file order to the nearest free spare, so the first
       unit would take the spares near the next and the last would land
       32 to 37 um away.
     - Each unit takes one cluster and a share of a second, with its
       logic shaped to their cells (Compiegne-PAR design, Viewport clamp
       in metal). Every new cell names its spare, and the stage fails
       when that spare is not free.
     - The ECO stage's mapping against the change file, spare distances
       in the release record
   * - E4
     - medium
     - The spare list view was a copy of the global-placement report,
       which the ECO never changes, so ``rebuilt`` would pass while the
       hand-off still showed every spare free and tied.
     - The ECO's spare view is written from its final database and names
       each used spare and the net it drives.
     - ``[[rebuilt]]`` on ``views/viewport_clamp/par.spares``,
       ``spare-check`` with the ECO's connections and its self-tests
   * - E5
     - medium
     - Base flow, base sign-off, the ECO stage, its views and a second
       sign-off take close to three hours a run, so the record and release
       runs do not fit one landing, and an open-ended DRC draw loop never
       ends (20 draws left 94 of 378 windows unseen in 1.1).
     - The record and release runs are made apart, with a landing between.
       Twenty further DRC draws run beside the release run, and the
       windows that hold a changed net and were not drawn are listed.
     - The record run (da7df40) and the release run (e5c3287) landed
       apart. Seeds 10 to 29 drew 292 windows with the release run's own
       draw, all 15 that hold a changed shape among them (``make
       clamp-drc-windows``, release 1.2 record)

Speed grade at 1.15 GHz (release 1.3)
-------------------------------------

Release 1.3 adds ``par_1150``, release 1.2's function implemented again at
869 ps in the same outline (Compiegne-PAR design, Speed grade at 1.15
GHz). One review pass over that plan, with the grade's locked limits and
the project at release 1.2, found four faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - G1
     - high
     - Every base stage script sources ``flow/par/setup.tcl`` by its path,
       and only the build folder, netlist and SDCs can be given from
       outside. A grade setup would be replaced by the base's with no
       message, the stamps would hash the base's files, so an edit to a
       grade file would redo nothing, and the routing, trunk and ECO
       stages would take eight threads each beside the base's eight.
     - The grade is built from a copy of ``flow/`` and ``constraints/`` in
       its build folder with its own files laid over at the same paths,
       and the flow's make runs in the copy. Routing, trunk and ECO run on
       seven threads.
     - Each grade stage prints the grade's name, die and SDC in its log;
       an edit to the grade's floorplan script redid the floorplan stage;
       ``make clamp-base-check`` still found the base equal
       (``runs/release_1.3.rst``)
   * - G2
     - high
     - The base ABC script maps for least delay with no clock, so a
       synthesis at 869 ps gives the clamp netlist unchanged. The base
       floorplan sizes the core from cell area, and 1.1's width holds only
       within a 9 um2 window of it: one site wider breaks the core goal and
       the pin check, 26 um2 more breaks the die-area limit.
     - The grade starts from the clamp synthesis, since the what-if timing
       shows no internal class that a synthesis could help. Its floorplan
       sets 1.0's die and core inset by coordinates.
     - ``make grade-pins-check`` equal to 1.0, the outline goals of
       ``signoff/par_1150.toml``; the copy's own synthesis, run once by
       mistake, gave the clamp netlist byte for byte
   * - G3
     - medium
     - CI's ``make check`` took 871 s before spares and 38 s more for the
       clamp copy, and the grade's flow to placement and its early check
       would add about 318 s, over 20 minutes.
     - The grade's flow runs beside the base's as a second make job, and
       CI's time goes in the run table.
     - ``.ci/run`` on a clean clone of f678918: 428 s (``runs/runs.csv``)
   * - G4
     - medium
     - 870 ps is 1.1494 GHz, not 1.15 GHz (869.6 ps). A path closed at 0 to
       0.4 ps at 870 ps fails at the chip's clock, and the ``ras{r}_ready``
       class was expected to close near zero.
     - gclk is 869 ps in the locked limits, the SDC and the grade's
       design description, with budgets of 433.2, 331.8 and 391.7 ps.
     - ``sdc`` and ``slack`` of ``signoff run signoff/par_1150.toml``:
       period 0.869 ns, setup +9.4 ps in the first build and +17.3 ps
       in the record and release runs
