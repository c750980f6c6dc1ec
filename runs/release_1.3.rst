Release 1.3 runs
================

Release 1.3 adds ``par_1150``, a 1.15 GHz grade of release 1.2's function:
the viewport_clamp copy of the RTL implemented again at gclk 869 ps in
release 1.0's outline, with its pins and pin order. The plan is in
Compiegne-PAR design, Speed grade at 1.15 GHz, and the what-if timing of
release 1.2 at 869 ps, which the plan follows, in ``runs/grade_whatif.rst``.
The base (release 1.1) and the ECO (release 1.2) are built as before.

First build of the grade
------------------------

The first build ran in the development build folder with ``make
grade-final``, then ``make grade-views`` and ``signoff run
signoff/par_1150.toml -j 7``, at commit c8e7d9c with the grade's files as
committed there. It used the base's settings with the grade's outline and
constraints, as the plan says, and no other change.

.. list-table::
   :header-rows: 1

   * - stage
     - grade at 869 ps
     - release 1.1 base at 943 ps
   * - placement, setup (estimate)
     - +19.9 ps, 16,853 um2
     - +26.7 ps, 16,846 um2
   * - clock tree, setup (estimate)
     - +0.1 ps, 17,884 um2
     - +2.3 ps, 17,903 um2
   * - clock tree at SS: insertion, skew, port registers from the mean
     - 333.0, 66.6, 13.4 ps
     -
   * - global route, setup (estimate), TNS
     - -7.7 ps, -145.2 ps, overflow 0
     - -3.1 ps, -7.6 ps, overflow 0
   * - detailed route
     - 0 violations, 1,086 s at 7 threads
     - 0 violations, 1,119 s at 8 threads
   * - trunk stage
     - 1 round, 698 s at 7 threads
     - 2 rounds, 1,444 s at 8 threads
   * - timing ECO
     - 3 rounds, 3,296 s at 7 threads
     - 3 rounds, 2,356 s at 8 threads

All failing endpoints at global route were ``ras0_ready`` to descriptor
registers of bank writer 0, within 2% of the period, so detailed routing
started. The ECO read setup +6.1 ps and hold -3.5 ps as routed, and after
its three rounds (82, 9 and 1 hold buffers) +15.3 ps and 7.00 ps in both
modes. The whole flow from the netlist to GDS took 89 min 25 s.

Sign-off of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/par_1150.toml -j 7`` took 22 min 34 s::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/par_1150/par.lef
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for par_1150: run once with --record, and commit it
    SIGNOFF FAIL par_1150 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every check but those two passed. The views were then committed from this
build, and the record row comes from the record run.

The worst setup path is still ``ras0_ready`` to the descriptor register of
bank writer 0, at +9.4 ps. Repair against 869 ps replaced the weak cells
of the what-if path (OR3x4 and BUFx6f, BUFx4f and BUFx3 stages, all SLVT),
and the port's net has no hold buffer ahead of the fan-out any more, so
that the 3.9 ps deficit became a 9.4 ps margin. The capture register is
still clocked about 39 ps before the reference register (264 against 303
ps), which leaves room for the next step of the plan should a later build
need it. Hold is worst at the reorder-buffer RAM inputs, at +7.0 ps.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from its release run (``runs/release_1.2.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - par_1150, first build
     - release 1.2
   * - period
     - 869 ps
     - 943 ps
   * - setup at SS, functional mode
     - +9.4 ps
     - +33.3 ps
   * - setup at SS, shift mode
     - +166.4 ps
     - +165.8 ps
   * - hold at FF, both modes
     - +7.0 ps
     - +6.3 ps
   * - clock latency, skew (sign-off)
     - 280.1, 61.3 ps
     - 281.1, 39.0 ps
   * - port skew
     - 23.6 ps
     - 24.1 ps
   * - power (RAMs estimated)
     - 116.7 mW
     - 107.0 mW
   * - RAM power
     - 81.5 mW
     - 74.6 mW
   * - static IR drop (RAMs at 4.4 and 6.6 mW)
     - 2.15%
     - 1.97% (at 4 and 6 mW)
   * - cells placed, logic cells
     - 72,498, 49,930
     - 71,984, 49,930
   * - cell area
     - 11,608 um2
     - 11,551 um2
   * - SLVT share
     - 17.0%
     - 16.6%
   * - wire length, vias
     - 455,769 um, 647,233
     - 453,371 um, 644,069
   * - DRC, router violations
     - 0, 0 (32,060 stock markers)
     - 0, 0 (33,105 stock markers)
   * - die, core
     - 35,580, 33,963 um2
     - 35,580, 33,963 um2
   * - throughput, mutants
     - 2.0 primitives a cycle, 100%
     - 2.0 primitives a cycle, 100%

Power rises by 9.1%, close to the 8.5% of the clock, since the activity
per cycle is the bench's own and only repair and hold cells were added.

Project steps on the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step ran as ``make grade-STEP`` on the first build. All passed but
the clock report.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - model-check
     - pass at SS and FF (131 s)
   * - scan-sim
     - 32 chains of 538 or 539 flops, 32 passed
   * - xcheck
     - 16 of 16 on the RTL and on the final netlist
   * - route-clock-report
     - **failed**: skew with OCV below the common branch 94.0 ps at SS
       against 80 ps (79.2 ps at TT, 72.8 ps at FF); insertion 337.2 ps
   * - route-figures
     - trunk 100.00% of 2,185.6 um on M6 and M7, 0 shapes on reserved
       tracks, 0 padding violations
   * - scan-en-timing
     - lead time 1,959.1 ps of 2,500 ps, hold 272.0 ps against 500 ps, at SS
   * - route-images, floorplan-check, start-utilisation
     - pass; utilization 48.0%, aspect 1.200
   * - vt-share
     - SLVT 17.0% of 72,498 cells
   * - spare-check and its self-test
     - 1,280 spare and tie cells as planned; the moved spare failed
   * - pins-check and its self-test
     - 2,089 LEF pins, outline and 2,087 pin-order rows equal to 1.0's;
       the moved pin failed

Clock skew
~~~~~~~~~~

The clock report of the routed tree at SS::

    insertion delay                       337.2 ps  limit  350.0  pass
      latest                           u_bank3.write_record[104]_reg/CLK
        below u_bank3.u_write_icg.u_cell_copy_1, tap clock_trunk_tap_3_1; 38 sinks within 5 ps, in 2 groups
    skew, with OCV below the branch        94.0 ps  limit   80.0  FAIL
      earliest                         u_rob3.g_source[0].bound_count[0]_reg/CLK
        below clock_leaf_0_1, tap clock_trunk_tap_0_1; 17 sinks within 5 ps, in 1 groups
    latency spread, nominal                61.3 ps

At the tree stage the same report read 66.6 ps (35.6 ps nominal). We
measured the mean late latency of every group below a clock gate or leaf
driver, at the tree stage on its estimate and on the routed database with
its SPEF. Of 220 groups, most fell by 15 to 20 ps once routed (leaf
groups by 17.2 ps on average, gated groups by 15.1 ps). Two gated groups
did not: ``u_bank3.u_write_icg.u_cell_copy_1`` (328.7 to 328.5 ps) and
``u_bank2.u_queue_icg.u_cell`` (328.5 to 326.6 ps). Both stood 15 ps over
the balance target of 313.1 ps, because a whole delay cell had taken them
past it, and the balance only adds cells. At the other end, the last
buffers of ``clock_leaf_0_1`` spread from 294.1 to 312.5 ps at the tree
stage and from 269.1 to 299.2 ps routed, and the group's mean was left
7 ps under the target, within the balance tolerance.

The release 1.1 base has the same spread below that leaf (290.8 to 321.5
ps routed), but there the group had one delay cell more, and its latest
groups fell with the rest. Its report reads 68.5 ps.

Trial of a fix
~~~~~~~~~~~~~~

For the grade we gave the clock stage two more steps after the balance
(``cts.tcl`` in the grade's folder, in a trial build ``build/par_1150_try``
that took the first build's placement). A group more than
half a step over the target loses the last delay cell that it got, and a
last tree buffer whose registers are more than three quarters of a step
short of the target gets a delay cell at its input. At the tree stage of
the trial build::

    overshoot: 13 groups over 322.9 ps lost a delay cell
    leaf balance: 18 of 1984 last buffers more than 14.7 ps short got a delay cell
    insertion delay                       330.4 ps  limit  350.0  pass
    skew, with OCV below the branch        63.2 ps  limit   80.0  pass
    latency spread, nominal                31.8 ps

Setup read +0.7 ps at that stage (first build: +0.1 ps), and -1.0 ps at
global route (first build: -7.7 ps, TNS -2.1 against -145.2 ps), with no
overflow. Detailed routing ended with 0 violations in 1,249 s. The trunk
stage then stopped in its first round::

    [ERROR DRT-1231] Pin u_bank2.queue_desc\[123\]_reg/SE does not have access point
    Error: trunk_fix.tcl, 139 DRT-1231

The timing ECO already routes again the nets of such a pin
(``ECO_ACCESS_NETS``), but the trunk stage's round did not. The grade's
copy of the round (``par_1150/flow/par/trunk_fix.tcl``) now does the same:
on DRT-1231 it starts the round again in a session of its own with the
pin's net routed again too, three sessions at most. In the trial it named
``net1425``, and the second session routed the round with 0 router
violations (trunk stage 1,323 s at 7 threads, 2 trunk nets routed again).

We then extracted the trial's trunk-stage database with the rules that
the ECO uses and ran the clock report on it at SS. The timing ECO that
follows adds hold buffers on data nets only, so the tree is as routed
here, but the ECO and the final stage were not run::

    insertion delay                       327.1 ps  limit  350.0  pass
    skew, with OCV below the branch        75.9 ps  limit   80.0  pass
      earliest                         u_bank0.queue_desc[38]_reg/CLK
    latency spread, nominal                42.3 ps
    port registers from the mean           15.7 ps  limit   43.5  pass

The skew falls from 94.0 to 75.9 ps (nominal spread 61.3 to 42.3 ps), 4.1
ps under the limit, so the margin is thin. TT and FF were not reported.
The two clock steps are the grade's clock script
(``par_1150/flow/par/cts.tcl``), since they improved the tree and global
route.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
76bf99e, beside the locked limits with ``build/`` a link to an empty cache
folder, from 21:57 to 01:26 by the machine's clock (3 h 28 min). Beside it
ran only one clock report at SS, on one thread, on the grade's final
database. The grade's clock stage and trunk round were the ones of the
trial, and its stages gave the trial's figures up to the trunk stage
(the same 13 overshoot cells and 18 leaf delays, setup +0.7 ps after the
tree).

.. list-table::
   :header-rows: 1

   * - stage
     - base (release 1.1), 8 threads
     - grade, 7 threads
   * - floorplan, grid, global placement (4 threads)
     - 8, 64, 44 s
     - 9, 65, 45 s
   * - placement, tree (one thread)
     - 60, 250 s
     - 65, 274 s
   * - global route (4 threads)
     - 213 s
     - 241 s, setup -1.0 ps, TNS -2.1 ps, overflow 0
   * - detailed route
     - 1,115 s
     - 1,280 s, 0 violations
   * - trunk stage
     - 2 rounds, 1,617 s
     - 1 round in 2 sessions (DRT-1231 on ``net1425``, routed again), 1,346 s
   * - timing ECO
     - 3 rounds, 2,557 s
     - 3 rounds, 3,011 s
   * - final stage, GDS
     - 71 s, done at 23:38
     - 76 s, done at 23:45, setup +12.4 ps and hold +6.9 ps in the flow
   * - views, model check, ``signoff run``, 15 steps
     - 23:47 to 00:16
     -
   * - grade views, ``signoff run`` at ``-j 7``, 14 steps
     -
     - 00:16 to 00:43 (``signoff run`` 00:17 to 00:35)
   * - base check, viewport_clamp ECO, its sign-off and steps
     - 00:43 to 01:26 (ECO and GDS to 00:57, ``signoff run`` to 01:18)
     -

The two layouts ran side by side on 15 threads and took 1 h 48 min to
the grade's GDS, synthesis included. The three SIGNOFF lines of the
summary::

    SIGNOFF PASS par: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL par_1150 (not signed off): 28 passed; failed: record; open: rebuilt; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_viewport_clamp: 30 passed; not applicable: antenna, levels, faults, record
    signoff: 54 passed, 1 failed

The one failed step was ``grade-signoff-run``, whose verdict was not a
PASS. The base check found the base's final DEF and netlist equal to
release 1.1's, and the ECO and its 19 steps passed as in release 1.2,
with its rows of ``runs/signoff.csv`` unchanged.

The base passed as in release 1.2, and its rows of ``runs/signoff.csv``
came out unchanged. The grade's run passed 28 checks. Two did not pass,
for reasons in the pending list, not in the layout:

- ``rebuilt`` was open, as listed. The committed views were the first
  build's, and 5 of 8 differ from this run's (the three Liberty views and
  both SDCs). The LEF, pin order and spare list are byte-equal. The views
  of this run are now committed.
- ``record`` failed with ``nothing fails under the pending row
  par_1150:record: remove the row``. The run wrote the grade's 14 rows of
  ``runs/signoff.csv``, so the row that said they were missing no longer
  applied. The row had been kept for the run. It is now removed, with the
  rows committed.

After the commit of the views and rows (b2f3900), ``signoff run
signoff/par_1150.toml`` on the record run's build, once with ``--only
lock,rebuilt,record`` and once with ``--only`` record and the nine checks
that give its figures, each with its own ``--out``, found all 8 views
equal (``rebuilt``) and all 11 record figures within their bounds
(``record``). The release run below repeated both in full.

The grade's 14 project steps all passed, the clock report included. The
clock report of the final database:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew with OCV below the branch
     - nominal spread
     - port registers from the mean
   * - SS
     - 327.1 ps
     - 75.9 ps
     - 42.3 ps
     - 15.7 ps
   * - TT
     - 265.5 ps
     - 63.9 ps
     - 37.9 ps
     - 16.2 ps
   * - FF
     - 235.7 ps
     - 60.6 ps
     - 38.4 ps
     - 20.9 ps

The figures at SS equal those measured on the trial's trunk-stage
database, so the ECO's hold buffers and the final stage left the tree's
timing as it was. The skew stays 4.1 ps under the limit of 80 ps.

Clock fix, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - record run
   * - tree stage, skew with OCV at SS (estimate)
     - 66.6 ps
     - 63.2 ps (the record run's tree-stage database, read after the run)
   * - global route, setup and TNS (estimate)
     - -7.7 ps, -145.2 ps
     - -1.0 ps, -2.1 ps
   * - routed skew with OCV at SS, TT, FF
     - 94.0, 79.2, 72.8 ps
     - 75.9, 63.9, 60.6 ps
   * - nominal spread at SS
     - 61.3 ps
     - 42.3 ps
   * - insertion at SS
     - 337.2 ps
     - 327.1 ps
   * - setup, hold (sign-off)
     - +9.4, +7.0 ps
     - +17.3, +6.9 ps
   * - timing ECO
     - 3 rounds, 3,296 s
     - 3 rounds, 3,011 s

The tree stage's clock report (``flow/scripts/clock_report.tcl`` at each
corner on one thread, in the grade's copy of the flow, on the record run's
``cts`` database, with the flow's wire estimate and no SPEF) was run after
the record run, in the session of the release run:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew with OCV below the branch
     - nominal spread
     - port registers from the mean
   * - SS
     - 330.4 ps
     - 63.2 ps
     - 31.8 ps
     - 11.9 ps
   * - TT
     - 262.1 ps
     - 47.6 ps
     - 23.7 ps
     - 8.7 ps
   * - FF
     - 231.5 ps
     - 44.6 ps
     - 23.1 ps
     - 11.8 ps

All three read PASS. The figure at SS equals the trial's. Routing adds
12.7 ps of skew at SS (63.2 to 75.9 ps) against 27.4 ps in the first
build (66.6 to 94.0 ps).

Sign-off figures of the record run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from its release run.

.. list-table::
   :header-rows: 1

   * - figure
     - par_1150, record run
     - release 1.2
   * - period
     - 869 ps
     - 943 ps
   * - setup at SS, functional mode
     - +17.3 ps, ``ras3_ready`` to ``u_bank3.ras_desc[99]_reg/D``
     - +33.3 ps
   * - setup at SS, shift mode
     - +166.4 ps
     - +165.8 ps
   * - hold at FF, both modes
     - +6.9 ps, at a reorder-buffer RAM address input
     - +6.3 ps
   * - clock latency, skew, port skew (sign-off)
     - 279.5, 42.3, 20.9 ps
     - 281.1, 39.0, 24.1 ps
   * - power (RAMs estimated)
     - 116.8 mW, of which the RAMs 81.5 mW and the clock 11.9 mW
     - 107.0 mW
   * - static IR drop (RAMs at 4.4 and 6.6 mW)
     - 2.15%
     - 1.97% (at 4 and 6 mW)
   * - cells placed, logic cells
     - 72,778, 49,930
     - 71,984, 49,930
   * - cell area
     - 11,628 um2
     - 11,551 um2
   * - SLVT share
     - 16.9% (12,326 of 72,778)
     - 16.6%
   * - wire length, vias
     - 456,643 um, 649,219
     - 453,371 um, 644,069
   * - DRC, router violations
     - 0, 0 (32,168 stock markers; 76 of 378 windows drawn)
     - 0, 0 (33,105 stock markers)
   * - die, core
     - 35,580, 33,963 um2
     - 35,580, 33,963 um2
   * - throughput, coverage, mutants
     - 2.0 primitives a cycle, 100% of lines and branches, 100%
     - 2.0 primitives a cycle, 100%, 100%

Power rises by 9.1% over release 1.2, close to the 8.5% of the clock. The
other steps on the grade: trunk 100.00% of 2,192.3 um on M6 and M7, 0
shapes on reserved tracks and 0 padding violations; 32 chains of 538 or
539 flops shifted; 16 of 16 control outputs known after reset on the RTL
and the final netlist; ``scan_en`` lead time 1,958.8 ps of 2,500 and hold
281.1 ps against 500 at SS; models within their tolerance of flat timing
at SS and FF; 1,280 spare and tie cells as planned; 2,089 LEF pins and
2,087 pin-order rows equal to release 1.0's. Each self-test failed on its
moved spare or pin, as it must.

The routed layout of the grade (``make grade-route-images`` in the record
run) is ``runs/release_1.3_layout.png``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
c8c8ee4, which holds the record run's views and rows of
``runs/signoff.csv`` and an empty pending list, beside the locked limits
with ``build/`` a link to an empty cache folder, an empty HOME and no
standard input, from 01:49 to 05:27 by the machine's clock (3 h 38 min).
Two DRC draws at a time ran beside it from 03:34, once the grade's GDS was
written (below), and a tree-stage clock report on the record run's
database ran on one thread from 01:50 to 01:55.

.. list-table::
   :header-rows: 1

   * - stage
     - base (release 1.1), 8 threads
     - grade, 7 threads
   * - floorplan, grid, global placement (4 threads)
     - 8, 65, 38 s
     - 7, 68, 38 s
   * - placement, tree (one thread)
     - 56, 217 s
     - 57, 229 s
   * - global route (4 threads)
     - 187 s
     - 214 s
   * - detailed route
     - 1,104 s
     - 1,239 s
   * - trunk stage
     - 2 rounds, 1,463 s
     - 1 round, 1,215 s
   * - timing ECO
     - 3 rounds, 2,554 s
     - 3 rounds, 3,043 s
   * - final stage, GDS
     - 81 s, GDS at 03:26
     - 80 s, GDS at 03:33
   * - views, model check, ``signoff run --release`` at ``-j 8``, 15
       steps
     - 03:33 to about 04:03 (``signoff run`` 03:41 to 03:57)
     -
   * - grade views, ``signoff run --release`` at ``-j 7``, 14 steps
     -
     - 04:03 to about 04:40 (``signoff run`` 04:10 to 04:29)
   * - base check, viewport_clamp ECO (925 s), final (95 s), its
       ``signoff run --release`` and steps
     - about 04:40 to 05:27 (GDS at 04:55, ``signoff run`` 05:03 to
       05:18)
     -

The two layouts took 1 h 44 min to the grade's GDS, synthesis included.
The summary of the run::

    SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_1150: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_viewport_clamp: 31 passed; not applicable: antenna, levels, faults
    signoff: 55 passed, 0 failed

All 55 steps passed: the three sign-off runs and every project step on
the base, the grade and the ECO. Each of the three reports has
``"release": true`` and an empty ``not_run``, and ``signoff/pending`` is
empty. ``rebuilt`` found the eight views of ``views/``,
``views/viewport_clamp/`` and ``views/par_1150/`` equal to this run's, and
``record`` compared 16 figures of each with ``runs/signoff.csv`` and
passed. The only checks that did not apply were antenna (no antenna
rules in the kit), levels (no hardened block), faults (none listed) and,
for the base and the grade, frozen (nothing frozen). The failure that the
log shows in ``clamp-base-check`` is its self-test's moved cell, which
must fail, and did.

The release run rebuilt the record run's databases. These files have the
record run's bytes (``cmp``): the base's synthesis, detailed-route
database, final DEF, netlist and database; the grade's synthesis and its
tree, global-route, detailed-route, trunk, ECO and final databases, final
DEF and netlist; the viewport_clamp ECO's routed and final databases, DEF
and netlist. Each of the three SPEF files differs in its date line alone.
The three GDS files differ in 840 to 1,128 bytes of time stamps, and
KLayout's layout compare (``LayoutDiff``) found each equal to the record
run's. The sign-off figures equal the record run's, with two exceptions
in each of the three reports:

- Control mutants read 95% in place of 100%, since a release counts the
  design's own bench alone. Mutant 109 (``rtl/par_xbar.sv:152``,
  ``|request[o]`` stuck at 1 in the enable of an output's clock gate)
  survives it, as in release 1.2. All mutants read 100%.
- The bench's simulation time was 0.80, 1.00 and 1.09 s (base, grade,
  ECO) in place of 0.82, 1.15 and 1.06 s.

The grade's project steps gave the record run's figures: clock report
327.1 / 75.9 / 42.3 / 15.7 ps at SS (insertion, skew with OCV, nominal
spread, port registers), 265.5 / 63.9 / 37.9 / 16.2 at TT and 235.7 /
60.6 / 38.4 / 20.9 at FF; trunk 100.00% of 2,192.3 um, 0 shapes on
reserved tracks, 0 padding violations; ``scan_en`` lead time 1,958.8 ps
and hold 281.1 ps at SS; 32 chains of 538 or 539 flops; pins equal to
release 1.0 (2,089 LEF pins, 2,087 pin-order rows).

DRC draws
---------

The drc check of a run draws 76 of the die's 378 windows, cells of a grid
of 21 by 18. Beside the release run, 20 further draws ran on the grade's
release database, seeds 10 to 29, each as ``signoff run
signoff/par_1150.toml --only drc --seed N -j 3`` with its own ``--out``
in a cache folder, from 03:34 to 05:56: two at a time while the release
run worked, and four at a time after it ended. All 20 passed with 0
violations, with 0 wires, vias or pins missing from the GDS and 0 cells
differing from the database. Each took 828 to 1,042 s and set aside
30,562 to 33,748 markers in 14 to 16 rules that stock blocks break too,
as the run's own draw does (32,168 in 15).

``make grade-drc-windows GRADE_DRC_DRAWS="build/signoff/par_1150
<the 20 folders>"`` (``flow/scripts/drc_windows.py`` with base ``-``, so
that every window of the die counts) wrote this listing in the release
clone, in 52 s:

.. code-block:: text

   die in 21 by 18 windows of 9.820 by 9.585 um
   whole layout in 378 windows; 296 windows drawn in 21 runs
   window (column, row, lower left in um) never drawn
      1  1  (   9.8,    9.6)
      1  2  (   9.8,   19.2)
      2  0  (  19.6,    0.0)
      2 17  (  19.6,  162.9)
      3  1  (  29.5,    9.6)
      4  0  (  39.3,    0.0)
      4  1  (  39.3,    9.6)
      4  3  (  39.3,   28.8)
      4  5  (  39.3,   47.9)
      4 10  (  39.3,   95.9)
      4 16  (  39.3,  153.4)
      4 17  (  39.3,  162.9)
      5  0  (  49.1,    0.0)
      5  1  (  49.1,    9.6)
      5  2  (  49.1,   19.2)
      5  4  (  49.1,   38.3)
      5 13  (  49.1,  124.6)
      5 14  (  49.1,  134.2)
      5 16  (  49.1,  153.4)
      6  0  (  58.9,    0.0)
      6  1  (  58.9,    9.6)
      6  2  (  58.9,   19.2)
      6  3  (  58.9,   28.8)
      6 14  (  58.9,  134.2)
      6 15  (  58.9,  143.8)
      7  0  (  68.7,    0.0)
      7  1  (  68.7,    9.6)
      7  2  (  68.7,   19.2)
      7  3  (  68.7,   28.8)
      7  4  (  68.7,   38.3)
      7 15  (  68.7,  143.8)
      8  1  (  78.6,    9.6)
      8  2  (  78.6,   19.2)
      8  3  (  78.6,   28.8)
      8  5  (  78.6,   47.9)
      8  6  (  78.6,   57.5)
      8  8  (  78.6,   76.7)
      8  9  (  78.6,   86.3)
      9  0  (  88.4,    0.0)
      9  1  (  88.4,    9.6)
      9  2  (  88.4,   19.2)
      9  4  (  88.4,   38.3)
      9  5  (  88.4,   47.9)
      9  6  (  88.4,   57.5)
      9  7  (  88.4,   67.1)
      9  8  (  88.4,   76.7)
     10  1  (  98.2,    9.6)
     11  1  ( 108.0,    9.6)
     12  2  ( 117.8,   19.2)
     12  3  ( 117.8,   28.8)
     12  4  ( 117.8,   38.3)
     12  5  ( 117.8,   47.9)
     12  6  ( 117.8,   57.5)
     12  7  ( 117.8,   67.1)
     12  8  ( 117.8,   76.7)
     12  9  ( 117.8,   86.3)
     12 15  ( 117.8,  143.8)
     13  2  ( 127.7,   19.2)
     13  3  ( 127.7,   28.8)
     13  5  ( 127.7,   47.9)
     13  6  ( 127.7,   57.5)
     13  7  ( 127.7,   67.1)
     13  8  ( 127.7,   76.7)
     13  9  ( 127.7,   86.3)
     14  2  ( 137.5,   19.2)
     14  3  ( 137.5,   28.8)
     14  4  ( 137.5,   38.3)
     14  5  ( 137.5,   47.9)
     14  6  ( 137.5,   57.5)
     14  7  ( 137.5,   67.1)
     14  8  ( 137.5,   76.7)
     14  9  ( 137.5,   86.3)
     15  3  ( 147.3,   28.8)
     18  3  ( 176.8,   28.8)
     18  4  ( 176.8,   38.3)
     18  6  ( 176.8,   57.5)
     18  7  ( 176.8,   67.1)
     18  8  ( 176.8,   76.7)
     18  9  ( 176.8,   86.3)
     19  0  ( 186.6,    0.0)
     20 15  ( 196.4,  143.8)
     20 16  ( 196.4,  153.4)
   windows not drawn: 82 of 378
   drawn windows that could not be placed (no wire to place them by): 0

The release run's draw and the 20 seeds cover 296 of the 378 windows.
Column 0 is the die's west edge and row 0 its south edge. Of the 82
windows never drawn, 59 lie at least partly over a RAM and 22 wholly over
RAMs (by the RAMs' placed outlines in the final database): the bank RAMs
span x = 81 to 188 um and y = 17 to 101 um, and the reorder-buffer column
x = 42 to 51 um. The other 23 hold logic only: 13 in the south-west (4
near the corner, and 9 between the reorder-buffer column and bank 0, in
columns 6 and 7 of rows 0 to 4), 3 more along the south edge, and 7 in the
north half. These 82 windows have not been checked on the grade's layout.

Build of the grade from a copy
------------------------------

Every grade stage prints the grade's settings at the top of its log, as
the floorplan stage of the first build did::

    setup: grade par_1150, die 206.226 x 172.530 um, /var/cache/dev-build/par_1150/tree/constraints/par_func.sdc

To see that an edit to one grade file redoes its stage, we built the
grade's floorplan in a scratch folder (``make GRADE_DIR=build/grade_stamp
grade-floorplan``), added a comment line to
``par_1150/flow/par/floorplan.tcl`` and made the same target again::

    grade-tree: flow/par/floorplan.tcl
    floorplan: inputs changed
    floorplan: 7 s at 4 threads

The edit was then taken back. ``make clamp-base-check`` on the
development build still found the base equal to release 1.1 after the
grade's changes to ``mk/backend.mk``.

What went wrong
~~~~~~~~~~~~~~~

The first ``make grade-views`` synthesized again inside the copy. The view
of the spare list runs ``make spare-check`` in a make of its own, which did
not get the option that kept the copy's synthesis stamp from being read,
so the copy's make synthesized, found the stamp newer than the netlist,
and rebuilt placement, the clock tree and global route before it was
stopped. The netlist came out equal to the clamp synthesis, and global
route gave the same figures (-7.7 ps, TNS -145.2 ps, hold +7.4 ps, 18,511
um2). The stage databases' dates were set back in the development folder,
so the routed database was not built again, and the sign-off run had
already read its copy. Since then the grade's make writes the copy's
synthesis stamp itself and keeps the netlist newer than it, so no make
inside the copy can synthesize. A release run starts from an empty folder
and is not affected.

CI
--

``.ci/run`` on a clean clone of f678918, with an empty HOME and no
standard input, passed its 6 steps in 428 s (7 min 8 s), while the
grade's detailed routing ran on 7 threads beside it. On a clean clone of
ba61bdf it passed in 497 s, beside the trial build's detailed routing. The grade's flow to
placement ran beside the base's as a second make job, then the two early
checks and the two floorplan checks.
On a clean clone of b2f3900, after the record run, it passed in 523 s.
On a clean clone of 19c6fbb, after the release run, it passed in 634 s.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run or the 20 DRC draws. The release run
  rebuilt the record run's databases. The record run's verdict on the
  grade (SIGNOFF FAIL, on its ``record`` check and the open ``rebuilt``)
  came from the pending list and is described above.
- DRC has seen 296 of the 378 windows of the grade's layout. The other 82
  are unchecked, 59 of them at least partly over a RAM. There is no LVS
  deck (the lvs check traces metal to the cells' pins) and no antenna
  rule.
- Control mutants read 95% at release: mutant 109 survives the design's
  own bench and only the clock-gate bench catches it, as in releases 1.1
  and 1.2.
- The grade's margins are thin: clock skew 4.1 ps under the limit at SS,
  and hold 1.9 ps over the 5 ps kept for the chip. The chip's flat timing
  with the grade's views has not been run.
- Every timing figure rests on the RAMs' typical-only Liberty with a 10%
  derate, and power and IR drop on the specification's RAM power, so they
  are estimates.
