Release 1.2 runs
================

Release 1.2 changes one function of the four input units (Compiegne-PAR
interface, Viewport clamp in release 1.2). A viewport index at or above
the viewport count in force takes the last viewport in force, the count
less one, in place of 0. The error bit is set as before, and a count of 0
still gives index 0. The change is made as it would be once release 1.1's
base masks exist: the RTL, constraints and every script that builds the
base are those of a49b00e, and ``make`` builds 1.1's database. The RTL,
model and bench changes are patches in ``eco/viewport_clamp/`` that make
applies to a copy, the gate-level change is
``eco/viewport_clamp/viewport_clamp.eco``, and the changed block has its
own sign-off configuration, ``signoff/par_viewport_clamp.toml``.

The change
----------

Each unit gets the same 13 or 14 gates, written by hand against the 1.1
final netlist (Compiegne-PAR design, Viewport clamp in metal). The old
index bit, index AND NOT error, keeps its 1.1 driver, which now feeds the
new select, so no 1.1 gate is left without a load. The decrement reads
the count flops' QN outputs, and the select is gated by the error and a
nonzero count. All 53 cells are spares of 1.1:

.. list-table::
   :header-rows: 1

   * - master
     - cells
   * - INVx2
     - 9
   * - NAND2x1
     - 8
   * - NOR2x1, AND2x2, AOI22x1
     - 4 each
   * - XOR2x1, AOI21x1
     - 5 each
   * - XNOR2x1, AO22x1
     - 7 each

Each cell names its planned spare in the change file. Every unit takes one
cluster beside it and a share of a second, and units 0 and 1 share
cluster 49. The distance is from the spare to the nearest pin of the
farthest net it joins, from the ECO stage's report.

.. list-table::
   :header-rows: 1

   * - cluster
     - unit
     - cells used
     - farthest net pin
   * - ``spare_48``
     - 0
     - 11
     - 17.0 um
   * - ``spare_49``
     - 0 and 1
     - 5 (2 and 3)
     - 14.6 um
   * - ``spare_24``
     - 1
     - 11
     - 9.5 um
   * - ``spare_16``
     - 2
     - 11
     - 11.8 um
   * - ``spare_50``
     - 2
     - 2
     - 16.6 um
   * - ``spare_51``
     - 3
     - 11
     - 12.4 um
   * - ``spare_08``
     - 3
     - 2
     - 15.7 um

The synthesis of the changed copy with the flow's own script
(``make clamp-synth``) is ``files.synth`` for the equiv check. It has
53,181 cells against 1.1's 53,155, 10 more in each input unit, and ABC
maps a few other cells differently. Equivalence holds register by
register between it and the ECO's final netlist.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
da7df40, beside the locked limits with ``build/`` a link to an empty cache
folder, from 05:36 to 08:37 by the machine's clock (3 h 1 min). Beside it
ran a sign-off of the same change on a development build (``-j 6``), a CI
run and eight DRC draws (below), so the base stages ran slower than in the
1.1 release run.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - note
   * - base to routing
     - 10 s, 78 s, 43 s at 4 threads; 68 s, 261 s on one thread; 232 s
       at 4 threads; 1,288 s at 8 threads
     - floorplan, grid, global placement; placement, tree; global and
       detailed route
   * - trunk stage, timing ECO, final
     - 1,765 s, 3,063 s (three rounds), 66 s at 8 threads
     - as in 1.1
   * - base views, model check, ``signoff run --record``, steps
     - 07:31 to 07:58
     - ``SIGNOFF PASS par: 29 passed``, 17 steps passed
   * - ``clamp-base-check`` and self-test
     - under 10 s
     - final DEF and netlist equal to the 1.1 release run's sums, the
       eight views equal to ``views/``; the self-test moved one cell of
       ``u_input0`` in a copy of the DEF and failed on that file alone
   * - viewport_clamp ECO, final stage, GDS
     - 744 s and 72 s at 8 threads
     - 53 spares mapped as planned, 101 nets routed, 0 violations
   * - masks, views
     - 08:11 to 08:17
     - M1 to M5 and V1 to V4 differ from 1.1's GDS
   * - ``signoff run signoff/par_viewport_clamp.toml --record``
     - 11.5 min at ``-j 8`` (gatesim 570 s, drc 696 s, mutants 699 s)
     - ``SIGNOFF PASS par_viewport_clamp: 30 passed``
   * - the project's steps on the changed block
     - 08:30 to 08:37
     - 15 passed

The base's final DEF and netlist had the sums of the 1.1 release run's
(the base check), and the ECO's final DEF and netlist had the same MD5 as
those of the development build. The three RTL, model and bench patches
applied with no fuzz.

The sign-off of the changed block:

.. code-block:: text

   PASS  lock  rebuilt  placement  size  grid  structure  parasitics
         electrical  crossings  equiv  slack  corners  design  frozen
         macros  bench  lvs  coverage  routing  rtl  power  gatesim  ir
         exceptions  clocks  constrained  sdc  drc  mutants  goals
   N/A   antenna    the kit has no antenna rules
   N/A   levels     no macro is a hardened block with a gds and no netlist
   N/A   record     14 figures were written to runs/signoff.csv, not compared
   N/A   faults     no [[fault]] is listed for this run
   SIGNOFF PASS par_viewport_clamp: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` found the eight views of ``views/viewport_clamp/``, committed
from the development build, equal to this run's. The run added the
change's 14 rows to ``runs/signoff.csv``, and the rows of ``par`` came
out unchanged. Coverage was 100% of lines and branches and mutants 100%
(control 100%) by the design's own bench.

The target's summary ended ``signoff: 38 passed, 0 failed``: the 17
steps of the base, the base check and its self-test, and on the changed
block ``clamp-layout``, ``clamp-masks`` and its self-test, ``clamp-views``,
``clamp-signoff-run``, the model check, scan shift, four-state run, clock
report, rule figures, ``scan_en`` timing, pictures, SLVT share, spare check
and its two self-tests, pins check and its self-test, and the picture of
the change. The floorplan checks read only the placed database, which the
change shares with the base, so they ran on the base alone.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
e5c3287, which holds the record run's rows of ``runs/signoff.csv`` and
its views, beside the locked limits with ``build/`` a link to an empty
cache folder, from 09:09 to 11:43 by the machine's clock (2 h 34 min).
Two DRC draws at a time ran beside it from 11:25 (below).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - note
   * - base to routing
     - 7 s, 58 s, 36 s at 4 threads; 56 s, 208 s on one thread; 182 s
       at 4 threads; 933 s at 8 threads
     - floorplan, grid, global placement; placement, tree; global and
       detailed route
   * - trunk stage, timing ECO, final
     - 1,515 s (two rounds), 2,414 s (three rounds), 72 s at 8 threads
     - as in 1.1
   * - base views, model check, ``signoff run --release``, steps
     - 10:41 to 11:01
     - ``SIGNOFF PASS par: 30 passed``, ``"release": true``, 17 steps
       passed
   * - ``clamp-base-check`` and self-test
     - under 10 s
     - final DEF and netlist equal to the 1.1 release run's sums, views
       equal to ``views/``; the self-test failed on its moved cell
   * - viewport_clamp ECO, final stage, GDS
     - 717 s and 64 s at 8 threads
     - 53 spares mapped as planned, 101 nets routed
   * - ``signoff run signoff/par_viewport_clamp.toml --release``
     - 11:25 to 11:37 at ``-j 8``
     - ``SIGNOFF PASS par_viewport_clamp: 31 passed``, ``"release":
       true``
   * - the project's steps on the changed block
     - 11:37 to 11:43
     - 15 passed

The target's summary ended ``signoff: 38 passed, 0 failed``. Both
reports have ``"release": true`` and an empty ``not_run``, and
``signoff/pending`` is empty. Only antenna, levels and faults did not
apply to the changed block (and frozen to the base). ``record`` compared
16 figures of each with ``runs/signoff.csv`` and passed, and ``rebuilt``
found the eight views of ``views/`` and of ``views/viewport_clamp/``
equal to this run's.

Every database of the release run has the MD5 of the record run's: the
base's final DEF, netlist and database, and the ECO's routed and final
databases, DEF and netlist. The ECO's SPEF differs in its date line
alone. Its GDS differs in 840 bytes of time stamps, and KLayout's layout
compare found the two equal. The masks report and the pictures of the
change are the same files. The signed-off figures equal the record run's
but for two. Control mutants read 95% in place of 100%, since a release
counts the design's own bench alone (mutant 109 survives it). The bench's
simulation time was 0.81 s in place of 0.83 s.

The ECO stage's report differs from the record run's only in its new
column, the slack before the change at each register input on a net that
the change joins (commit fa29de7). At bit 63 of the four units, setup fell
by 2.8 to 4.2 ps (worst 524.2 ps after, at ``u_input2``) and hold rose by
0.6 to 1.3 ps. At the 15 scan inputs on the count flops' changed nets,
setup fell from 815.9 to 823.9 ps to 780.4 to 805.0 ps and hold rose from
14.3 to 17.8 ps to 21.6 to 30.5 ps, as the new loads slowed those nets.
Every slack after the change is the record run's.

Frozen and masks
----------------

The frozen check compared the changed block with 1.1's final database:

.. list-table::
   :header-rows: 1

   * - item or figure
     - result
   * - ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - 0 changes each
   * - layers V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0 (goals of 0)
   * - ``nets_rerouted``
     - 102

The ECO stage counts 101 nets routed again (53 new, 41 of 1.1 that gained
a pin, seven tie nets that lost one), with 121.8 um of wire before and
743.2 um after. The frozen check counts one net more, a neighbour whose
wire the router moved.

``make clamp-masks`` read both GDS and compared the top cell's shapes and
via instances layer by layer, and every standard cell and its place:

.. code-block:: text

   top-cell instances compared  919070 and 919728
   layers that differ (shapes and via instances added or removed)
     M1      19/0        474
     M2      20/0       2372
     V1      21/0        474
     V2      25/0        905
     M3      30/0       1815
     V3      35/0        203
     M4      40/0        316
     V4      45/0          4
     M5      50/0          6
   routing layers unchanged  V5 M6 V6 M7 V7 M8 V8 M9
   faults  0

The change therefore costs nine masks, M1 to M5 and V1 to V4. Its
self-test shifted one inverter in a copy of the GDS, and the check failed
on it.

Changed paths
-------------

The ECO stage timed the database before and after the change with the
flow's extraction (setup at SS, hold at FF, ps). The header register's
index bits carry the new selects:

.. list-table::
   :header-rows: 1

   * - endpoint ``header_record[...]_reg/D``
     - setup before
     - setup after
     - hold before
     - hold after
   * - unit 0, bits 36 to 39
     - 542.1 to 542.4
     - 466.6 to 474.0
     - 39.1 to 39.3
     - 29.0 to 40.4
   * - unit 1, bits 36 to 39
     - 538.7 to 539.3
     - 470.7 to 479.7
     - 35.7 to 36.4
     - 31.7 to 38.3
   * - unit 2, bits 36 to 39
     - 513.7 to 515.9
     - 441.2 to 453.6
     - 34.6 to 36.9
     - 26.3 to 34.1
   * - unit 3, bits 36 to 39
     - 514.9 to 515.5
     - 439.8 to 453.5
     - 30.2 to 33.6
     - 25.6 to 35.3

Bit 63 (the error bit) and the scan hops of the count flops gained wire.
Their worst after the change was 524.2 ps of setup at ``u_input2``'s bit
63 and 21.6 ps of hold at ``u_input3.viewport_count[3]_reg/SI``. The
block's worst setup and hold, 31.0 and 6.7 ps on the flow's extraction,
did not move, so no repair round was needed. The selects hold at
least 25.6 ps above the 5 ps goal.

Every changed net was held to its slew and load limits on the extracted
parasitics at both corners. The worst was ``u_input2._6_`` (the count's
bit 0 inverted, now with four more loads), at 91.2 ps of 320 ps and
7.4 fF of 46.1 fF. The tie nets carry a constant, and the kit gives the
tie cell no load limit, so their load is not checked.

Figures against release 1.1
---------------------------

The sign-off figures of the changed block against those of the 1.1
release run:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup at SS
     - +32.8 ps
     - +33.3 ps
   * - hold at FF, both modes
     - +6.75 ps
     - +6.32 ps
   * - signal slew, load at SS
     - 281.8 ps, 17.67 fF
     - 281.8 ps, 17.67 fF
   * - insertion and skew at SS, TT, FF
     - 322.7/68.5, 263.2/60.7, 238.0/62.4 ps
     - the same
   * - port registers from the mean, SS and FF
     - 19.1, 24.1 ps
     - 19.0, 24.1 ps
   * - IR drop, VDD
     - 1.97%
     - 1.97%
   * - power
     - 107.0 mW
     - 107.0 mW
   * - wire, vias
     - 452,750 um, 643,411
     - 453,371 um, 644,069
   * - cells in ``files.synth`` (logic)
     - 53,155 (49,895)
     - 53,181 (49,930)
   * - SLVT share
     - 16.6% of 71,984
     - 16.6% of 71,984
   * - clock trunk on M6 and M7, reserved tracks, padding
     - 100.00%, 0, 0
     - 100.00%, 0, 0
   * - ``scan_en`` lead and hold at SS
     - 2,004.1, 276.6 ps
     - the same
   * - control mutants (own bench alone)
     - 95% (95%), release run
     - 100% (95%), record run

No timing figure moved by 10 ps. Hold at FF moved by 0.43 ps and stays
1.32 ps above its goal. Its worst path is now the input port
``geo2_flit[8]`` to ``u_input2.port_flit[8]_reg/D`` (1.1: ``vtx3_desc[39]``
to a join 3 register). That path was timed in both databases with the
flow's extraction (6.88 ps in 1.1, 6.32 ps here): the input delay's
reference register, the one nearest the mean clock arrival, changed from
``u_bank1.write_desc[127]_reg`` to ``u_join2.g_desc[7].entry[24]_reg``,
whose clock arrives 0.38 ps earlier, and the capture clock's leaf
buffer ``clkbuf_4_1_0_clock_leaf_0_1`` is 0.17 ps slower with new wire
beside its net. The same change of reference register shows in the SDC
view. Two figures moved by more than 2%. The control mutants read 95% in
the 1.1 release run and 100% here, because a record run also counts the
clock-gate bench, while a release counts the design's own bench alone.
Both runs of this record note 95% by the design's own bench alone, as in
1.1. The bench's simulation time (0.73 to 1.18 s) follows the machine's
load. ``make
pins-check`` again found 0 differences against release 1.0 in 2,089 LEF
pins, 2 outline lines and 2,087 pin-order rows, and ``make spare-check``
found all 1,280 spares and ties on their planned sites, the 53 used ones
on exactly the nets that the ECO gave them.

Pictures
--------

``runs/release_1.2_changed_nets.png`` shows the whole die and
``runs/release_1.2_changed_nets_inputs.png`` the input units along the
west edge, both from ``make clamp-image`` in this run: the changed nets
in yellow, the used spares in red and the other spares in blue.

DRC draws
---------

The drc check of a run draws 76 of the die's 378 windows, cells of a
grid of 21 by 18. Beside the release run, 20 further draws ran on its
changed database, seeds 10 to 29, each as ``signoff run
signoff/par_viewport_clamp.toml --only drc --seed N -j 3`` with its own
``--out``, from 11:25 to 12:38, two at a time while the release run
worked and four after it. All 20 passed with 0 violations. Each took 684
to 751 s and set aside 30,751 to 32,974 markers in the 15 rules that
stock blocks break too, as the run's own draw does.

``make clamp-drc-windows`` (``flow/scripts/drc_windows.py``) finds the
windows that hold a changed shape and those that the given runs drew:

.. code-block:: text

   die in 21 by 18 windows of 9.820 by 9.585 um
   changed shapes 3397 in 15 windows; 292 windows drawn in 21 runs
   windows with a change not drawn: 0 of 15
   drawn windows that could not be placed (no wire to place them by): 0

The release run's draw and the 20 seeds therefore cover 292 windows of
the release database, and every window with a changed shape among them.
No window with a change went undrawn. With seeds 2 to 9, which ran on the
development build before the record run (same final DEF and netlist, all
passed), 306 windows have been drawn. The other 72 have not been checked
on the changed block.

The script places a window by the extent of its vias, which for each run
of 76 draws gave 76 distinct windows. It counts 290 windows for the 20
draws of release 1.1, where the 1.1 record gives 284 from a one-off
reading. It is a listing, not a check. Its self-test in ``make check``
writes small layouts and must report one changed window undrawn, and must
stop on a run without drawn windows and on two equal layouts.

What failed or went unchecked
-----------------------------

- Nothing failed in the record run, the release run or the 20 DRC draws.
  The record and release runs built the same databases.
- DRC has seen 292 of 378 windows of the release database (306 with the
  development build's draws), every window with a changed shape among
  them. The other 72 are unchecked. There is no LVS deck and no antenna
  rule.
- The summary of ``make signoff`` ends with the base's sign-off line
  only. The changed block's line is in its own log and in the run's
  output above the summary.
- The ECO stage's setup and hold before and after use the flow's
  extraction; the sign-off figures above are the command's own.
- The gate-level change was written by hand. The equiv check proves it
  against the synthesis of the changed RTL, and gatesim ran the bench's
  twelve runs, the STATE run with its clamp cases among them, on the
  synthesised and final netlists.
- Mutant 109 (``rtl/par_xbar.sv:152``) still survives the design's own
  bench, and only the clock-gate bench catches it, as in release 1.1.
