Release 1.4: unicast throughput, padding count and shift-mode timing
====================================================================

Release 1.4 changes the RTL of the input units and the crossbar, the
padding rule and the shift-mode constraints, so both configurations, the
1.06 GHz block and the 1.15 GHz grade, are laid out again. The viewport
clamp of release 1.2 is now part of the RTL and the reference model, and
the metal-only ECO that carried it is no longer built.

Throughput with destinations in random order
--------------------------------------------

The testbench's workload sends each batch's 32 unicast primitives to the
four rasters in a random order, eight to each. Release 1.3's RTL fails it
(Verilator, the locked bench on the RTL of 794f861)::

    FIGURE prims_per_cycle 1.294
    BENCH FAIL cycle 3232: 1.294 primitives per cycle in the steady state, below 1.9

The input unit kept an in-order queue of two packets, and the crossbar
offered only the head. A head that waited for an output held by another
source's PRIM held back every packet behind it, even one for an idle
output with room in its region. Destinations dealt in turn hid this,
because the four heads then fell into a rotation in which no two wanted the
same output.

We replaced the queue with ``QUEUE_DEPTH`` entries in which each output
takes the oldest record that it is still owed. A first version let entries
leave in link order only. It moved 1.849 primitives per cycle at depth 8,
because records that had gone to every raster still held their entries
behind a waiting head. Records that do not end a batch now leave as soon
as their last copy has gone, and only a batch end waits to leave as the
oldest entry, since its strobe marks the boundary at all four outputs.

.. list-table:: Workload, seed 1, ``JOIN_DEPTH`` 8 (primitives per cycle)
   :header-rows: 1

   * - queue
     - depth 4
     - depth 6
     - depth 8
     - depth 16
   * - two packets, head only (release 1.3)
     -
     -
     -
     - 1.294 (two entries)
   * - entries leave in link order
     - 1.664
     -
     - 1.849
     - 1.981
   * - records leave once sent, one bus per output
     - 1.854
     - 1.943
     - 1.979
     -
   * - records leave once sent, allocator a cycle ahead (release 1.4)
     -
     -
     - 1.952
     -

The version with one 64-bit bus from every source to every output grew the
block to 70,718 logic cells and 11,222 um2 of cells, and its global route
did not converge: 39 extra iterations of the overflow loop ran before we
stopped it. Each source sends one primitive every two cycles on average, so
it does not need four outputs at once. The crossbar now matches sources to
outputs one cycle ahead, from the registered offers, with at most one
output for each source, and each source reads one header and one attribute
flit a cycle on two buses. That gives up 0.03 primitives per cycle and
saves 9,500 cells.

.. list-table:: Synthesis at ``JOIN_DEPTH`` 8
   :header-rows: 1

   * - RTL
     - logic cells
     - flops
     - cell area (um2)
     - workload
   * - release 1.3
     - 49,895
     - 17,220
     - 8,194
     - 1.294
   * - one bus per output, depth 6
     - 67,059
     - 19,712
     - 10,464
     - 1.943
   * - one bus per output, depth 8
     - 70,718
     - 20,960
     - 11,222
     - 1.979
   * - allocator a cycle ahead, depth 8 (release 1.4)
     - 61,442
     - 21,008
     - 10,168
     - 1.952 to 1.960

The workload gives 1.952 at ``JOIN_DEPTH`` 4, 6, 8 and 12, and 1.960 and
1.967 with seeds 3 and 11. Every other bench run passes on each version.
On the release 1.4 RTL the sign-off checks lock, design, bench, coverage
and mutants pass, with coverage and mutants at 100% by the design's own
bench (``signoff run signoff/par.toml --only
lock,design,bench,coverage,mutants``).

Timing of the new queue at placement
------------------------------------

Two paths failed at placement on the way, both loops through the
crossbar's boundary credits (ideal clocks, SS):

- -10.4 ps, ``u_input2.entry_valid[2]_reg`` to ``offer_eob``, through the
  crossbar's pop of the head and the choice of the entry to write. Batch
  ends now leave on the input unit's own flops and the boundary-credit
  flag, and a freed entry takes a packet from the next cycle, so the write
  no longer waits for the pop. The workload lost 0.007.
- -179.9 ps, ``u_input2.entry_valid[6]_reg`` to ``header_select``,
  through the strobe, the boundary-credit adder and the allocator. A
  record that ends a batch now asks for two boundary credits at every
  output, a flag kept in flops, because the allocator decides before the
  strobe of its cycle is known. The flit credit check uses threshold
  flops in place of the adder.

.. list-table:: Flow figures before routing, base at 943 ps
   :header-rows: 1

   * - RTL
     - start utilization
     - placement WNS
     - global route
   * - one bus per output
     - 58.4% (scan flops not padded)
     - +18.9 ps
     - overflow loop not converged after 39 iterations
   * - allocator a cycle ahead
     - 56.6%
     - +19.5 ps
     - overflow 0 after 12 iterations, setup -8.5 ps (``ras1_ready``), hold +8.2 ps

Batch ends back to back
-----------------------

The workload's second run sends 512 unicast batches of eight, two for each
raster dealt in turn from a raster that differs per link. The RTL of
47763f6 fails it (Verilator, locked bench, ``JOIN_DEPTH`` 4)::

    FIGURE prims_per_cycle 1.952
    batches of eight: 1.778 primitives per cycle
    BENCH FAIL cycle 4560: 1.778 primitives per cycle in the steady state with batches of eight, below 1.9

A batch end became the oldest entry only in the cycle after the last older
record had left, and left then. The entries behind it were offered from
the next state after that, so a cycle later, and the allocator gave their
first header another cycle. Each batch end cost every output two idle
cycles (2 x 8/9 = 1.778).

A batch end now leaves in the cycle in which every older entry leaves, so
with the last older record's attribute flit, and the entries behind it are
offered from that cycle. Their first header leaves a cycle after the
strobe, so the boundary still comes first. The offer registers are loaded
from the queue's next state, which shows whether the batch end leaves. A
batch end is passed only if no older batch end of its source leaves in the
cycle before, so that a marker's credit flag of that cycle still holds. The
pipeline model was changed first. It passes with the new rules, and the
passing rule and the PRIM's two boundary credits each have a run that fails
without them (CE11 and CE10 of Compiegne-PAR ordering model).

The first RTL of the rule read the passed batch end from the queue's full
next state, and global route failed setup at SS on it::

    u_xbar.bound_ok[3]_reg/CLK -> u_input3.offer_eob[0]_reg/D   -23.3 ps (SS, 943 ps)

The path ran from the crossbar's credit flag through the leaving entries,
the next valid bits and the next age matrix into the passed batch end and
the offers. The offers now read the entries valid in the current cycle,
since an entry that leaves owes no copy and is no batch end that stays,
and a batch end written in this cycle has nothing behind it to pass. On
the synthesized netlist without wires the worst offer path arrives at
462 ps at SS, against 634 ps in the first version and 521 ps at 47763f6.

.. list-table:: Workload, seed 1 (primitives per cycle)
   :header-rows: 1

   * - RTL
     - random order, batches of 32
     - dealt, batches of eight
   * - 47763f6
     - 1.952
     - 1.778
   * - batch end leaves with the last older record (0f75c07 and 05eb3d9)
     - 1.958
     - 2.000

The figures are the same at ``JOIN_DEPTH`` 4, 6, 8 and 12. At depths 4
and 6, ``+test=credits +seed=5`` fails on both RTL versions with "vtx3
took 4 descriptors while its records wait, want at least 8": the run
expects the eight descriptors of the delivered depth. ``+test=random
+seed=20`` and ``+test=batch_end +seed=7`` pass at every depth. At depth
8 ``signoff run signoff/par.toml --only lock,design,bench`` passes 15 of
15, and with ``coverage,mutants`` added coverage and mutants stay at 100%.

``make throughput`` (a sweep run patched into a copy of the bench) then
measured unicast batches with an equal share for each raster at 6b44f52, with the same figures on the RTL of 05eb3d9,
random order with seeds 1 to 3 (primitives per cycle, lowest seed):

.. list-table::
   :header-rows: 1

   * - PRIMs a batch
     - random
     - dealt
     - blocks
   * - 4
     - 1.999
     - 2.000
     - 2.000
   * - 8
     - 1.992
     - 2.000
     - 2.000
   * - 12
     - 1.983
     - 1.999
     - 1.999
   * - 16
     - 1.970
     - 2.000
     - 2.000
   * - 32
     - 1.954
     - 2.000
     - 2.000
   * - 64
     - 1.895
     - 1.998
     - 1.258

The figures are the same at ``JOIN_DEPTH`` 4 and 12. Longer blocks fall
further (single runs outside the target: 48 PRIMs 1.549, 128 PRIMs 0.590). A trial with
``QUEUE_DEPTH`` 16, not the delivered block, moved 1.988 for random
batches of 64 and 1.641 for blocks of 64, so the eight-entry queue bounds
these figures together with the reorder buffer. The block stays at eight
entries, and the figure for batches longer than 32 is listed as a miss.

Block orders
------------

The sweep's blocks begin at raster n mod 4 in batch n, so that the four
links' blocks always name four different rasters. Two more orders were
added to the sweep (``tests/cases/throughput/sweep.patch``): blocks-same
sends the quarters to rasters 0, 1, 2 and 3 in every batch on every link,
and blocks-random to the rasters in an order drawn for each batch. ``make
throughput`` at c7f9348's RTL, with that patch, at ``JOIN_DEPTH`` 4, 6, 8
and 12, gave the same figures at every depth (primitives per cycle, lowest
of seeds 1 to 3 for blocks-random):

.. list-table::
   :header-rows: 1

   * - PRIMs a batch
     - blocks from raster n mod 4
     - blocks-same
     - blocks-random
   * - 4
     - 2.000
     - 2.000
     - 1.999
   * - 8
     - 2.000
     - 2.000
     - 1.964
   * - 12
     - 1.999
     - 1.999
     - 1.931
   * - 16
     - 2.000
     - 1.600
     - 1.854
   * - 32
     - 2.000
     - 1.103
     - 1.607
   * - 64
     - 1.258
     - 2.000
     - 1.317

In blocks-same, links that run in step ask for the same raster in the same
cycles and share its output, which serves them in round robin; the cycles
in which they do so were not counted. The interface's throughput figures for blocks
now name the order that they hold for and give these figures for the
others, and the pending row lists the orders that move under 1.9.

Padding and shift-mode timing
-----------------------------

These changes, and their failing and passing checks, are recorded in
``runs/place_padding_scan_en.rst``. Every pin but the supplies now counts
for the padding rule, so the 21,006 scan flops are padded, and the shift
SDC leaves ``scan_en`` free, bounded as a static input, so that every
register and RAM pin behind a clock gate is timed in shift mode.

Outline and start utilization
-----------------------------

The outline is frozen at release 1.0's 206.226 x 172.530 um, which the
specification's die limit (35,600 um2) and the grade's pin plan hold. The
block now has 1,974 um2 more cells and 676 um2 more padding, so the
floorplan starts at 56.6%, against the plan's 48% +- 2. The miss is listed
in ``signoff/pending`` as ``floorplan-utilisation``.

Layout of the 1.06 GHz block
----------------------------

The base was built to GDS in a development build (``make layouts``, the
base on eight routing threads beside the grade on seven), then its views,
``signoff run signoff/par.toml`` and the project's steps were run on the
final database. Detailed routing ended with 0 violations in 1,354 s. The
timing ECO ran in rounds on the routed database, from setup -14.5 ps
(``u_bank3.ras_desc[115]_reg``, the ``ras{r}_ready`` port class) and hold
-5.1 ps to no failing path in the flow's session.

Sign-off read::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        35 of 36 items passed
            fail setup/shift/SS: -0.20258 ns (at least 0), scan_en to u_join3.port_desc[125]_reg/SE; 497 of 64328 endpoints miss
    SIGNOFF FAIL par (not signed off): 26 passed; failed: slack, electrical, rebuilt, record

``rebuilt`` failed on the views committed from release 1.3 and passes
(8 of 8) with the views of this build. ``record`` compares with release
1.3's rows of ``runs/signoff.csv`` and waits for a record run.

The two timing misses have one cause. Shift mode now leaves ``scan_en``
free, bounded at 2,500 ps, where release 1.3 held it at 1 and the check
never saw it. Placement's repair gave its 21,000 SE pins a chain of 45
buffers, which reaches the last pin 2,646 ps after the port at SS, and
leaves 13 SE pins on the port itself. The fix is a buffer tree for
``scan_en`` at placement, with a port buffer, and a new layout.

.. list-table:: Base figures, release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (record run)
     - release 1.4 (development build)
   * - setup at SS, functional / shift
     - +33.3 ps / shift timed with ``scan_en`` held at 1
     - +3.3 / -202.6 ps
   * - hold at FF
     - +6.3 ps
     - +6.5 ps
   * - clock insertion, skew with OCV at SS
     - 322.7, 68.5 ps
     - 338.0, 86.9 ps
   * - logic cells, cell area with fill aside
     - 49,930, 11,551 um2
     - 61,442, 14,168 um2
   * - power at the workload, IR drop
     - 107.0 mW, 1.97%
     - 109.3 mW, 1.95%
   * - padded cells, padding violations
     - 4,043, 0 (narrow count)
     - 27,299, 0

Layout of the 1.15 GHz grade
----------------------------

The grade was built beside the base from the same netlist, in the grade's
copy of the flow (``make layouts``). As routed, its timing ECO started from
setup -9.6 ps and hold 0.0 ps and ended with no failing path in the flow's
session. Its views were written from the final database and committed.

A later ``make grade-views`` in the same build started the grade's stages
again from placement, because a change of the grade's copy made its netlist
newer than the placed database. We stopped it during detailed routing, took
the views from the final database of the first build, and left the
grade's ``par.spares`` as committed at release 1.3, which that make had not
yet rewritten. The final database, DEF, GDS and SPEF of the grade are those
of the first build.

Sign-off (``signoff run signoff/par_1150.toml``) read::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        35 of 36 items passed
            fail setup/shift/SS: -0.18466 ns (at least 0), scan_en to u_bank0.queue_desc[89]_reg/SE; 451 of 64328 endpoints miss
    ERROR rebuilt      7 of 8 items passed
            error run: rebuilt.built: there is no file build/par_1150/views/par.spares
    SIGNOFF FAIL par_1150 (not signed off): 26 passed; failed: slack, electrical, rebuilt, record

Functional setup at SS is +3.8 ps at 869 ps, hold at FF +7.1 ps, power
119.2 mW, IR drop 2.13%, DRC 0 in the run's draw. The shift-mode miss and
the port buffer have the base's cause. The grade's clock report and the
other project steps were not run on this layout.

Scan enable tree, clock stage and input queue loops
---------------------------------------------------

Three changes followed the development build above:

- ``scan_en`` gets a tree at placement (``flow/par/scan_enable.tcl``).
  Its SE pins are split in halves across the longer side of their
  bounding box until each group has at most 48 pins, on a BUFx4f leaf at
  the group's centroid. The leaves are grouped the same way, eight at
  most to a BUFx12f, up to one root, and a port buffer beside the pin
  drives the root: 512, 64, 8, 1 and 1 buffers. On the development
  build's global placement the last SE pin was reached 477 ps after the
  pin at SS (placement parasitics), and the port drives one buffer.
- The base's clock stage takes the grade's removal of overshooting delay
  cells and its leaf balance; both configurations now use one
  ``flow/par/cts.tcl``. On the old RTL's placement, skew with OCV at the
  clock stage read 65.7 ps at SS.
- The input queue's loops over packed two-dimensional arrays are generate
  loops with continuous assignments, with the same logic. Icarus 13 now
  elaborates the RTL, and ``make xcheck-rtl`` passes 16 of 16. The bench
  reads 1.952 primitives per cycle, and ``signoff run --only
  lock,design,bench,coverage,mutants`` passes with 100% lines, branches
  and mutants (control too). Synthesis gives 61,227 logic cells, 21,010
  flops and 10,161 um2 (two flit-credit threshold flops of the crossbar
  that synthesis had merged before are now kept).

Record run stopped
~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` started on a clean clone of
commit 0151ae6 at 22:22 and was stopped at 00:01, after both layouts had
reached their timing ECO:

- The base's ECO router was killed twice by the kernel for want of
  memory: the grade's ECO had stopped on a pin without an access point and
  started its second session from inside the first, so that two sessions
  held 18.8 and 18.5 GB while the base's held 19.3 GB of the machine's
  47 GB. The base's stage fell back to repairing violations alone, and
  ended with hold +2.1 ps at FF, under the 5 ps goal.
- The base's routed database had 24 SE pins of clock gate copies in join
  2 and bank 2 over the 320 ps slew limit, up to 453 ps at SS. The clock
  stage copies gates and moves every gate to its registers, and the copies
  had kept the SE leaf that placement gave the gate: one leaf net spanned
  148 um with 46 pins.
- Its routed clock read 382.2 ps of insertion and 122.0 ps of skew with
  OCV at SS (``make route-clock-report`` on that database), with the
  latest registers below ``u_bank3.u_write_icg.u_cell_copy_1`` and the
  earliest below ``u_join3.u_port_icg.u_cell``.

Two flow changes followed. The ECO session that stops on pins without
access points now ends with status 3 and names the next session, which the
stage script starts, so two sessions never hold a database at once
(``tests/eco_stage_selftest.sh`` has the case, and fails on the old
script). The clock stage moves each gate's SE pin, copies included, to the
nearest leaf once the gates stand by their registers; 211 SE pins moved in
the next build, and the widest leaf net spans 63.6 um.

Second development build
~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations were built again in the development build
(``make layouts``) from commit 774600e, the base's trunk stage again from
commit 77effcf: the base's first trunk round stopped on
``u_bank2.queue_desc[42]_reg/SE`` without an access point, and the base's
trunk stage, unlike the grade's, had no second session. It now has one,
started by the stage script (1,307 s, one round, four trunk nets routed
again). Views were written from each final database and copied to
``views/``, then ``signoff run`` and the project's steps ran on each.

Grade, at 869 ps. Its ECO ran one round (1,265 s on seven threads), from
the routed database to setup +8.3 ps and hold +6.5 ps in the flow's
session. Sign-off (``signoff run signoff/par_1150.toml``) read::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 87.884 ps (at most 60), u_bank3.write_record[18]_reg/CLK; 3 of 21010 pins over
            fail slew/shift/TT: 87.884 ps (at most 60), u_bank3.write_record[18]_reg/CLK; 3 of 21010 pins over
    OPEN  record       7 of 16 items passed
    SIGNOFF FAIL par_1150 (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, levels, faults

Slack and electrical pass now: setup at SS +11.1 ps in functional mode
and +166.4 ps in shift mode, hold at FF +6.5 ps, and ``scan_en`` drives one
port buffer. ``make scan-en-timing`` reaches all 21,227 SE pins, the last
558.5 ps after the pin at SS (2,646 ps through the repair chain before),
for a tester lead time of 374.8 ps against 2,500 ps and 16.0 ps of hold
after the edge against 500 ps. Power 119.3 mW, IR drop 2.13%, DRC 0 in the
run's draw, SLVT 18.7%, 27,339 padded cells and no padding violation, trunk
100.00% on M6 and M7. The project's other steps passed (scan
simulation, four-state run on RTL and netlist, timing models, spare
check and its self-test, floorplan check, pins and its self-test), except
the clock report.

The clock misses have one cause. The last buffer
``clkbuf_4_0__f_u_bank3.u_write_icg.gclk_copy_1`` drives six registers
beside it and three of ``u_bank3.write_record`` 23 um to the east. Its
routed net gives those three 87.9 ps of slew at TT and the block's latest
clock arrival, 381.9 ps at SS, against the earliest registers below
``u_join3.u_port_icg.u_cell``: skew with OCV 122.2 ps at SS (``make
grade-route-clock-report``). The clock stage splits a last buffer whose
registers spread wider than 30 um (``clock(leaf_span)``), and this one's
spread 25 um. The base has the same placement and tree.

Base, at 943 ps. Its ECO ran three rounds (2,555 s on eight threads): hold
at FF read 4.03, 4.97 and 4.97 ps after them, under the 6.5 ps round goal,
and setup +1.9 ps. Sign-off (``signoff run signoff/par.toml``) read::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 93.668 ps (at most 60), u_bank3.write_record[18]_reg/CLK; 3 of 21010 pins over
            fail slew/shift/TT: 93.668 ps (at most 60), u_bank3.write_record[18]_reg/CLK; 3 of 21010 pins over
    FAIL  goals        8 of 9 items passed
            fail hold_slack_ns: 0.004969 (at least 0.005)
    OPEN  record       7 of 16 items passed
    SIGNOFF FAIL par (not signed off): 27 passed; failed: clocks, goals; open: record; not applicable: frozen, antenna, levels, faults

Setup at SS is +2.4 ps in functional mode and +166.4 ps in shift mode,
hold at FF +4.97 ps in both, and electrical passes with ``scan_en`` on one
port buffer. ``make scan-en-timing`` reaches all 21,227 SE pins, the last
462.4 ps after the pin at SS and 342.7 ps at FF; the tester lead time is
307.2 ps against 2,500 ps and the hold after the edge 50.7 ps against
500 ps. Power 109.5 mW, IR drop 1.95%, DRC 0 in 76 of 378 windows, SLVT
18.8%, 27,339 padded cells and no padding violation, trunk 100.00% of
2,213.4 um on M6 and M7. The clock report reads insertion 384.6, 317.5
and 284.2 ps and skew with OCV 127.1, 113.6 and 108.4 ps at SS, TT and FF,
with the same latest registers (``u_bank3.write_record[18]_reg``) and
earliest (``u_join3.port_desc[96]_reg``) as the grade.


Third development build
~~~~~~~~~~~~~~~~~~~~~~~

Both configurations were built again in the development build (``make
layouts``) from commit 9818751, whose flow, constraints and RTL equal
those of 05eb3d9: the batch-end rule, the clock stage's split by macro
side, the timing ECO's 30 ps setup floor for direct hold buffers and the
grade's trunk stage on the base's round script. Views were written from
each final database and copied to ``views/``, then ``signoff run`` and the
project's steps ran on each.

The clock stage split 38 last buffers (42 in the first try on 0f75c07's
netlist). The three ``u_bank3.write_record`` registers now hang on a
buffer of their own side of the RAM, and clock pin slew at TT reads
30.9 ps in the base and 31.2 ps in the grade, against 93.7 and 87.9 ps
before. The grade's trunk stage ran a second session on a pin without an
access point, and the base's ECO did the same
on ``u_join2.g_record[4].entry[126]_reg/SE``; no two sessions held a
database at once, and the machine kept at least 9 GB free.

.. list-table:: ECO rounds, hold at FF in the flow's session (ps)
   :header-rows: 1

   * - configuration
     - round 1
     - round 2
     - round 3
     - time
   * - base, 943 ps
     - -5.14
     - 3.85
     - 6.52
     - 3,592 s on 8 threads
   * - grade, 869 ps
     - -5.22
     - 4.52
     - 7.06
     - 2,685 s on 7 threads

Base. Sign-off (``signoff run signoff/par.toml``) read::

    FAIL  clocks       7 of 11 items passed
            fail port_skew/func/SS/gclk: 0.066074 ns (at most 0.04715), u_bank2.attr_rsp_valid_reg/CLK at 0.3597, mean 0.2936; 2 of 2068 port registers over
            fail pending/slew/*/TT: nothing fails under the pending row par:clocks:slew/*/TT: remove the row
    FAIL  goals        9 of 10 items passed
            fail pending/hold_slack_ns: nothing fails under the pending row par:goals:hold_slack_ns: remove the row
    OPEN  record       7 of 16 items passed
    SIGNOFF FAIL par (not signed off): 27 passed; failed: clocks, goals; open: record; not applicable: frozen, antenna, levels, faults

The two rows were removed. Setup at SS is +15.3 ps in functional mode and
+165.6 ps in shift mode, hold +6.5 ps at FF, power 111.3 mW, IR drop
1.98%, DRC 0 in 76 of 378 windows, 61,445 logic cells. The new miss is
the skew of two port registers from the mean clock arrival, 66.1 ps at SS
against 47.15 ps. Both sit on the leaf net of
``clkbuf_4_8_0_clock_leaf_3_1``, whose group is also the latest
(``u_join3.record_read[6]_reg``): ``make route-clock-report`` reads
insertion 390.9 ps and skew with OCV 126.5 ps at SS, and a routed latency
spread of 86.5 ps. The clock stage split a copy of that buffer off to the
east side of bank 3's RAM. The routed clock path at SS (OpenSTA on the
final database and SPEF) reads::

    18   59.8   62.8   23.7 1204.7 ^ clkbuf_0_clock_leaf_3_1/Y (BUFx12f_ASAP7_75t_SL)
     3    3.7   16.9   66.4 1271.2 ^ clkbuf_4_8_0_clock_leaf_3_1/Y (BUFx12f_ASAP7_75t_SL)

The buffer above drives 18 loads and 59.8 fF, the split copies among them,
and its 62.8 ps edge and wire make the last stage 66.4 ps. The split's
copies load the net above them, which the latency balance does not see
again after routing. The cause, found after this build, is given under
Leaf drivers on each side of a RAM.

A later ``signoff run --only clocks,goals`` of each configuration, with
the stale rows removed, read the base's port skew as open under its new
row and the grade's clocks as passing; goals could not be judged in such a
partial run, since it measures none of their figures. ``make scan-en-timing`` reaches all 21,221 SE pins with a tester
lead time of 279.6 ps and 80.6 ps of hold after the edge; SLVT 18.7%,
27,324 padded cells and no padding violation, trunk 100.00% of 2,198.5 um
on M6 and M7. Start utilization reads 56.8%.

Grade. Sign-off (``signoff run signoff/par_1150.toml``) read::

    FAIL  clocks       10 of 11 items passed
            fail pending/slew/*/TT: nothing fails under the pending row par_1150:clocks:slew/*/TT: remove the row
    OPEN  record       7 of 16 items passed
    SIGNOFF FAIL par_1150 (not signed off): 28 passed; failed: clocks; open: record; not applicable: frozen, antenna, levels, faults

With the row removed only the record stays open. Setup at SS is +4.9 ps
at 869 ps in functional mode and +165.6 ps in shift mode, hold +7.1 ps,
port registers 28.1 ps from the mean, power 121.3 mW, IR drop 2.16%, DRC
0 in the run's windows, SLVT 19.2%. ``make grade-route-clock-report``
reads insertion 401.2 ps and skew with OCV 139.9 ps at SS.

Every other project step passed on both: the scan simulation, the
four-state run on RTL and netlist, the timing models, the spare check and
its self-test, the floorplan check, pins and its self-test, and the
endpoint check of both modes. The start utilization step stays open on
its listed miss. The sign-off runs were not run again after the stale
rows were removed.

.. list-table:: Second and third development builds
   :header-rows: 1

   * - figure
     - base, second
     - base, third
     - grade, second
     - grade, third
   * - setup at SS, functional (ps)
     - +2.4
     - +15.3
     - +11.1
     - +4.9
   * - hold at FF (ps)
     - +4.97
     - +6.52
     - +6.5
     - +7.06
   * - clock pin slew at TT (ps)
     - 93.7
     - 30.9
     - 87.9
     - 31.2
   * - insertion, skew with OCV at SS (ps)
     - 384.6, 127.1
     - 390.9, 126.5
     - 381.9, 122.2
     - 401.2, 139.9
   * - port registers from the mean at SS (ps)
     -
     - 66.1
     -
     - 28.1
   * - power (mW)
     - 109.5
     - 111.3
     - 119.3
     - 121.3


Leaf drivers on each side of a RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared the clock arrival at every last buffer of the third build's
clock-stage database (placement estimate) with the final database and its
SPEF, both at SS. Every tap's groups arrived 5 to 16 ps earlier once
routed, except those below tap 3_1, which arrived 6 ps later, and the two
last buffers with the port registers, 57 ps later. Two wires made the
difference::

    stage                                         estimate   routed
    clock_trunk_tap_3_1/Y to clock_leaf_3_1/A      8.9 ps    41.5 ps
    clkbuf_0_clock_leaf_3_1/Y to clkbuf_4_8_0/A   12.0 ps    52.3 ps

- The leaf driver of tap 3_1 stood at the middle of its registers, 29 um
  from the tap and east of bank 3's RAM. The routed tap net reached it
  last, behind 2.0 kOhm, with a 128.5 ps edge at its input.
- The tree below it also served five bank 2 registers in the channel
  west of bank 3. Its root net, with 18 loads, ran 174 um, 93 um of it on
  M4 and M5 over and around the RAM, where the estimate takes M6 and M7.

The global route's parasitics gave the same two wires (38.1 and 53.9 ps),
so the fix can be judged there. The clock stage now gives the
free-running registers of a tap one leaf driver for each side of a RAM
that they stand on, and places each leaf driver beside its tap, so that
its own net, with one load, carries the distance to its tree (20 leaf
drivers on 16 taps, commit a716d74). Setup at global route then read
-10.4 ps in the base and -2.7 ps in the grade, with no overflow.

.. list-table:: Base clock at SS before and after (``make clock-report``; port registers on the global route by the same script)
   :header-rows: 1

   * - figure
     - third build
     - a716d74
   * - insertion at cts (ps)
     - 362.9
     - 340.2
   * - skew with OCV at cts (ps)
     - 84.4
     - 63.9
   * - latency spread at cts (ps)
     - 49.0
     - 30.3
   * - port registers from the mean at cts (ps)
     - 32.9
     - 14.8
   * - port registers from the mean at global route (ps)
     -
     - 26.6

Fourth development build
~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations were built again in the development build (``make
layouts``) from commit a716d74, which changes only the clock stage. Views
were written from each final database and copied to ``views/``, then
``signoff run --record`` and the project's steps ran on each, and
``runs/signoff.csv`` took the runs' figures.

.. list-table:: ECO rounds, hold at FF in the flow's session (ps)
   :header-rows: 1

   * - configuration
     - round 1
     - round 2
     - round 3
     - time
   * - base, 943 ps
     - -3.78
     - 6.26
     - 6.56
     - 4,657 s on 8 threads
   * - grade, 869 ps
     - 3.41
     - 6.65
     -
     - 2,232 s on 7 threads

The base's routed database read -7.4 ps of setup before the ECO, on
``ras1_ready`` to ``u_bank1.ras_desc[94]_reg``, whose register hangs on
the early leaf of tap 3_2 (271 ps) while the port budget counts from the
mean arrival. The first round's setup repair left +5.8 ps.

Both sign-off runs failed only on pending rows with nothing left under
them. The base's read::

    FAIL  clocks       10 of 11 items passed
            fail pending/port_skew/func/*/gclk: nothing fails under the pending row par:clocks:port_skew/func/*/gclk: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row par:record: remove the row
    SIGNOFF FAIL par (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

and the grade's::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row par_1150:record: remove the row
    SIGNOFF FAIL par_1150 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The three rows were removed and ``signoff run`` was made again on each
database, without ``--record``:

    SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_1150: 30 passed; not applicable: frozen, antenna, levels, faults

Setup at SS reads +7.8 ps in the base (``ras3_ready`` to
``u_bank3.ras_desc[114]_reg``) and +12.1 ps in the grade at 869 ps, and
+165.6 ps in shift mode. Hold at FF reads +6.56 and +6.65 ps, power 111.6
and 121.4 mW, IR drop 1.98% and 2.16%, port registers 31.5 and 26.0 ps
from the mean at SS, clock pin slew at TT 26.8 and 22.3 ps, DRC 0 in 76
of 378 windows.

Every other project step passed on both: the scan simulation, the
four-state run on RTL and netlist, the timing models, the scan enable
timing, the spare check and its self-test, the floorplan check, pins and
its self-test, the route figures and, in the base, the endpoint check of
both modes. Start utilization stays open on its listed miss, and
``make route-clock-report`` fails on insertion and skew with OCV.

.. list-table:: Third and fourth development builds
   :header-rows: 1

   * - figure
     - base, third
     - base, fourth
     - grade, third
     - grade, fourth
   * - setup at SS, functional (ps)
     - +15.3
     - +7.8
     - +4.9
     - +12.1
   * - hold at FF (ps)
     - +6.52
     - +6.56
     - +7.06
     - +6.65
   * - insertion, skew with OCV at SS (ps)
     - 390.9, 126.5
     - 389.3, 129.1
     - 401.2, 139.9
     - 351.2, 90.1
   * - latency spread at SS (ps)
     - 86.5
     - 90.7
     -
     - 55.1
   * - port registers from the mean at SS (ps)
     - 66.1
     - 31.5
     - 28.1
     - 26.0
   * - power (mW)
     - 111.3
     - 111.6
     - 121.3
     - 121.4

The port registers now sit 31.5 ps from the mean in the base, and the
grade's clock nearly meets its insertion and skew limits. The base's
latest registers (``u_bank3.write_record[97]_reg``, 389.3 ps at SS) sit
below ``u_bank3.u_write_icg.u_cell_copy_1`` on tap 3_1. The gate copy
stands east of bank 3's RAM at (190.2, 81.3) um and that register in the
channel west of it at (166.2, 69.1) um, so the tree below the gate crosses
the RAM, as the leaf driver's did. In the third build the gate copy's
clock pin also sat behind 1.6 kOhm of the routed tap net. The gate copies
are clustered by distance alone, not by the side of a RAM; this was not
changed in this round.


Sign-off from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a fresh clone of commit c7f9348, with an empty
build folder, from 13:45 to 17:11 (3 h 26 min): both layouts side by side
from synthesis to GDS (base ECO 3 rounds, grade 2), their views, then
``signoff run`` and the project's steps on each. Its summary read::

    FAIL  route-clock-report
    FAIL  start-utilisation
    FAIL  grade-route-clock-report
    FAIL  grade-start-utilisation
    SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_1150: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 30 passed, 4 failed

The other 30 steps passed. The sign-off command's ``rebuilt`` check held
the committed views to the rebuilt ones (8 of 8 items) and ``record`` the
figures to ``runs/signoff.csv`` (16 of 16). Every figure of both
``report.json`` files equals the fourth development build's, except the
RTL simulation's run time, and so do the clock reports: insertion and skew
with OCV at SS 389.3 and 129.1 ps in the base, 351.2 and 90.1 ps in the
grade, whose skew reads 81.0 ps at TT. The four failed steps are the two
listed misses of each configuration, route-clock-report and start
utilization (``signoff/pending``), so by the requirements' definition the
design is not signed off while they stand.

Clock gate copies by RAM side (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest register of both configurations hangs below a copy of bank 3's
write clock gate that stands east of the RAM while its registers stand on
both sides. The clock stage clusters a gate's registers by distance alone
(60 um span, at least 16 registers), and a RAM is narrower than the span.
The trial changes only that step of ``flow/par/cts.tcl``: each cluster is
split by the side of a RAM that its registers stand on, as the leaf
drivers already are, and a side group of fewer than 16 registers joins
the nearest other group of the same gate whose middle it reaches without
crossing a RAM. It starts from the fourth build's placed database, in a
build of its own, and is not in the delivered flow. The change is kept as
``runs/release_1.4_gate_sides.patch`` (``git apply`` at the top of the
checkout).

The clock stage made 67 gate copies (43 before) and split 10 last buffers
(33 before). At the clock stage's placement estimate nothing moved
(insertion 341.1 ps and skew with OCV 63.9 ps at SS, against 340.2 and
63.9 ps), but the global route's parasitics showed the crossing wires:

.. list-table:: Clock at SS on the global route (``flow/scripts/clock_report.tcl``)
   :header-rows: 1

   * - figure
     - base, a716d74
     - base, trial
     - grade, a716d74
     - grade, trial
   * - insertion (ps)
     - 422.1
     - 361.0
     - 382.1
     - 369.9
   * - skew with OCV (ps)
     - 136.9
     - 72.8
     - 96.3
     - 80.3
   * - latency spread (ps)
     - 95.8
     - 37.5
     - 58.3
     - 42.5
   * - port registers from the mean (ps)
     - 26.6
     - 20.4
     - 29.7
     - 21.9
   * - setup (ps)
     - -10.4
     - -7.3
     - -2.7
     - -12.9

No layer overflowed in either. The grade's worst path at global route
became ``u_xbar.bound_spare[2]_reg`` to ``u_input0.header_select[2]_reg``:
its launch arrives 11.8 ps later than before (``clock_trunk_node_0_0``
drives more gates) and its logic 9.8 ps slower.

The base was then routed to GDS with the flow's own stages (drt, trunk, 3
ECO rounds in 3,046 s on eight threads against 4,657 s). Its final
database, in the flow's session, reads +18.1 ps of setup and +4.9 ps of
hold (the fourth build: +11.0 and +3.7), and the ECO's last round left
6.35 ps of hold at FF in functional mode and 6.40 ps in shift mode.
``make route-clock-report`` passes at every corner:

.. list-table:: Routed base clock, trial (``make route-clock-report``)
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew with OCV (ps)
     - port registers from the mean (ps)
     - clock pin slew (ps)
   * - SS
     - 337.0
     - 73.2
     - 21.1
     - 45.2
   * - TT
     - 275.6
     - 65.9
     - 19.0
     - 31.1
   * - FF
     - 249.7
     - 68.2
     - 25.0
     - 23.7

The latest register at SS is now ``u_input3.entry_record[858]_reg`` below
an input queue entry's gate on tap 0_0, and the earliest stays
``u_join3.port_desc[105]_reg``.

Views were written from the trial's final database and ``signoff run
signoff/par.toml --record`` ran on it in the trial's own checkout, whose
views and ``runs/signoff.csv`` took the trial's (neither is committed
here). It gave ``SIGNOFF PASS par: 29 passed`` (record not applicable in a
record run). Against the fourth build's figures:

.. list-table:: Base sign-off figures, fourth build and trial
   :header-rows: 1

   * - figure
     - a716d74
     - trial
   * - setup at SS (ps)
     - +7.8
     - +8.6
   * - hold at FF (ps)
     - +6.56
     - +6.35
   * - shift setup at SS (ps)
     - +165.6
     - +165.6
   * - clock skew, sign-off's figure (ps)
     - 90.7
     - 43.7
   * - port skew, sign-off's figure (ps)
     - 33.0
     - 25.0
   * - power (mW)
     - 111.6
     - 111.2
   * - IR drop
     - 1.98%
     - 1.98%

The trial's model-check, scan-sim (32 chains), xcheck (16 of 16),
route-clock-report, route-figures and scan-en-timing steps passed too.

The grade was routed the same way (3 ECO rounds in 2,620 s on seven
threads; the fourth build took 2). Its final database reads +16.5 ps of
setup and +2.7 ps of hold in the flow's session (fourth build: +16.4 and
+3.1), the ECO left 6.80 ps of hold at FF in both modes, and the clock
report at SS reads 335.7 ps of insertion and 74.6 ps of skew with OCV
(fourth build: 351.2 and 90.1 ps), with the latest register
``u_join3.g_record[6].entry[80]_reg`` below a join record gate on tap 3_0.
At TT it reads 279.7 and 72.5 ps (fourth build: skew 81.0 ps) and at FF
254.3 and 75.2 ps, so ``make grade-route-clock-report`` passes. ``signoff
run signoff/par_1150.toml --record`` in the trial's checkout gave
``SIGNOFF PASS par_1150: 29 passed``: setup +7.9 ps at SS (fourth build
+12.1), hold +6.80 ps at FF (+6.65), sign-off clock skew 49.5 ps (55.1),
port skew 30.7 ps (27.1), power 121.2 mW, IR drop 2.16%.

What failed or went unchecked
-----------------------------

Of the first development build:

- Shift-mode setup at SS and the ``scan_en`` port buffer, mended by the
  ``scan_en`` tree of the second build.
- Skew with OCV at SS, 86.9 ps against 80 ps (``make
  route-clock-report``).
- ``make xcheck-rtl``, which Icarus 13 did not elaborate; it passes 16 of
  16 since the input queue's loops became generate loops.

Of the second development build:

- Clock pin slew at TT on three ``u_bank3.write_record`` registers (93.7
  ps in the base, 87.9 ps in the grade, against 60 ps), and insertion and
  skew with OCV at SS in both, set by the same registers.
- Hold at FF in the base, 4.97 ps against the 5 ps goal.
- ``record`` in both, until a record run.
- Start utilization, 56.6% against 48% +- 2.
- The layouts come from a development build whose stages were redone as
  their inputs changed, not from ``make signoff`` on a clean clone.
- DRC drew 76 of the die's 378 windows in each run.
- The ordering models were updated alongside the RTL, not before it.
- The grade's trunk stage starts its second session from inside the first.

Of the third development build:

- The base's port-register skew, 66.1 ps at SS against 47.15 ps on two
  registers, and insertion and skew with OCV at SS in both (``make
  route-clock-report``). The cause was found after this build.
- ``record`` in both, until a record run; no record or release run of
  ``make signoff`` on a clean clone was made in this round.
- Start utilization, 56.8% against 48% +- 2.
- Unicast batches longer than 32 PRIMs (``make throughput``).
- ``+test=credits`` at ``JOIN_DEPTH`` 4 and 6.
- DRC drew 76 of the die's 378 windows in each run.

Of the fourth development build:

- Insertion and skew with OCV at SS in both (``make route-clock-report``):
  389.3 and 129.1 ps in the base, 351.2 and 90.1 ps in the grade, whose
  skew also reads 81.0 ps at TT.
- The layouts come from a development build; no run of ``make signoff``
  on a clean checkout was made in this round.
- Start utilization, 56.8% against 48% +- 2.
- Unicast batches longer than 32 PRIMs (``make throughput``).
- ``+test=credits`` at ``JOIN_DEPTH`` 4 and 6.
- DRC drew 76 of the die's 378 windows in each run.

Of the sign-off from a clean checkout (c7f9348):

- Insertion and skew with OCV at SS in both (``make route-clock-report``),
  as in the fourth development build.
- Start utilization, 56.8% against 48% +- 2.
- Unicast batches of 64 PRIMs, and blocks of four PRIMs or more in the
  same raster order on every link or in a raster order drawn for each
  batch (``make throughput``).
- ``+test=credits`` at ``JOIN_DEPTH`` 4 and 6.
- DRC drew 76 of the die's 378 windows in each run.

Of the trial of clock gate copies by RAM side:

- The flow change, its views and figures are not committed; the
  delivered flow and views are still those of the fourth build.
- The grade's setup margin fell from +12.1 to +7.9 ps at SS.
