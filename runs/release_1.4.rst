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

What failed or went unchecked
-----------------------------

- Shift-mode setup at SS and the ``scan_en`` port buffer, as above.
- Skew with OCV at SS, 86.9 ps against 80 ps (``make
  route-clock-report``). The base's clock stage lacks the grade's removal
  of overshooting delay cells and its leaf balance.
- Start utilization, 56.6% against 48% +- 2.
- ``make xcheck-rtl``: Icarus 13 does not elaborate the input queue's
  loops over packed two-dimensional arrays (``par_input.sv``). The run on
  the final netlist passes 16 of 16.
- The layouts come from a development build whose stages were redone as
  their inputs changed, not from ``make signoff`` on a clean clone.
- DRC drew 76 of the die's 378 windows.
- The ordering models were updated alongside the RTL, not before it.
