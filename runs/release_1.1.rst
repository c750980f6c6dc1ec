Release 1.1 runs
================

Release 1.1 keeps the RTL, the outline, the pins and every limit of
release 1.0 and adds 64 clusters of spare cells to the base layers
(1,216 LVT spares and 64 ties, ``doc/plan.rst``), the upsizing of weak
drivers of long nets before global route (``runs/route_slew.rst``), the
trunk stage between detailed route and ECO, and ECO rounds to a hold goal
of 6.5 ps (``runs/route_trunk_stage.rst``). Two full builds were made on
clean clones placed beside the locked limits, each with ``build/`` a link
to an empty cache folder: the record run, whose views and figures were
committed, and the release run of the commit that holds them.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
9814b39 from 23:11 to 01:13 by the machine's clock (2 h 2 min). Beside
it ran a trial ECO on a scratch database from 23:15 to 23:40, and the
trial ECO of ``runs/eco_trial.rst`` from 00:53.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - note
   * - floorplan, grid, global placement
     - 7 s, 55 s, 46 s at 4 threads
     - spare clusters placed as fixed cells before global placement
   * - placement, clock tree
     - 60 s, 225 s on one thread
     -
   * - global route
     - 190 s at 4 threads
     - no overflow
   * - detailed route
     - 1,052 s at 8 threads
     - 0 violations
   * - trunk stage
     - 1,511 s at 8 threads, two rounds routed
     - round 1 routed three trunk nets with M5 jogs again, round 2 the one
       jog left on ``clock_trunk_tap_3_1_net``, round 3 found none
   * - timing ECO
     - 2,567 s at 8 threads, three rounds
     - 681, 44 and 1 ``BUFx2_ASAP7_75t_L``; hold at FF after each round
       +2.13, +5.85 and +6.75 ps (func), +2.10, +5.80 and +7.00 ps
       (shift); the routes ended at 0 violations
   * - final stage and GDS
     - 72 s at 8 threads
     - no trunk jog
   * - views
     - about 6 min
     - each Liberty corner in a session of its own
   * - model check
     - 43 s at SS, 43 s at FF
     - both passed
   * - ``signoff run --record``
     - about 14 min at ``-j 8``
     -
   * - the project's own checks
     - about 5 min
     - all 16 passed

The sign-off command ended::

   SIGNOFF FAIL par (not signed off): 28 passed; failed: rebuilt;
   not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed views were still release 1.0's
and ``views/par.spares`` did not exist yet, as expected of a record run.
The Liberty and SDC views and the new spare list were copied from this
run's ``build/par/views/`` and committed with its ``runs/signoff.csv``
in a49b00e. ``views/par.lef`` and ``views/par.pins`` came out equal byte
for byte to release 1.0's.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of
commit a49b00e from 01:11 to 03:13 (2 h 2 min). Two DRC draws
on the record run's database ran beside it at ``-j 3`` each from 01:33
(below), the trial sign-off until 01:30, and a CI run at 02:33.

Every database of the release run had the same content as the record
run's. The MD5 sums of the synthesised netlist and of the global
placement, clock, global-route, detailed-route, trunk and ECO databases
were equal, as were the final DEF and netlist. The placement database
differed in 3 bytes of its 35.7 MB, and the clock database made from it
was equal. The final SPEF and GDS
differed only in their time stamps. The trunk stage again routed two
rounds (1,444 s), and the ECO went through the same three rounds with the
same hold after each (2,356 s).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - floorplan, grid, global placement
     - 7 s, 55 s, 37 s at 4 threads
   * - placement, clock tree
     - 53 s, 201 s on one thread
   * - global route, detailed route
     - 195 s at 4 threads, 1,119 s at 8 threads
   * - trunk stage, timing ECO
     - 1,444 s and 2,356 s at 8 threads
   * - final stage and GDS
     - 70 s
   * - views
     - about 6 min, each Liberty corner in a session of its own
   * - model check
     - 48 s at SS, 51 s at FF, both passed
   * - ``signoff run --release``
     - 16 min at ``-j 8`` (gatesim 563 s, drc 669 s, mutants 708 s,
       clocks 959 s)
   * - the project's own checks
     - about 5 min, all 17 steps passed

The sign-off command's summary:

.. code-block:: text

   PASS  lock  rebuilt  placement  size  structure  grid  design  crossings
         coverage  parasitics  electrical  slack  corners  lvs  rtl  equiv
         bench  macros  power  routing  gatesim  ir  drc  mutants
         exceptions  clocks  constrained  sdc  goals  record
   N/A   frozen     the configuration freezes nothing
   N/A   antenna    the kit has no antenna rules
   N/A   levels     no macro is a hardened block with a gds and no netlist
   N/A   faults     no [[fault]] is listed for this run
   SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``"release": true`` and an empty ``not_run`` list.
``rebuilt`` found all eight committed views equal to the rebuilt ones
(``par.lef``, ``par.pins``, the three Liberty models, both SDCs and
``par.spares``), and ``record`` held all 16 figures to ``runs/signoff.csv``
of the record run, which they equalled (setup +32.8 ps, hold +6.75 ps).
``signoff/pending`` is empty.

The target's own summary:

.. code-block:: text

   pass  layout
   pass  views
   pass  model-check
   pass  signoff-run
   pass  scan-sim
   pass  xcheck
   pass  route-clock-report
   pass  route-figures
   pass  scan-en-timing
   pass  route-images
   pass  floorplan-check
   pass  start-utilisation
   pass  vt-share
   pass  spare-check
   pass  spare-check-selftest
   pass  pins-check
   pass  pins-check-selftest
   SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: 17 passed, 0 failed

Release 1.1 is commit a49b00e. Later commits add its records and
documents only.

Pins, outline and spares
------------------------

``make pins-check`` compares the build's LEF pins, outline and pin order
with those committed at 8faea6d. In both runs it compared 2,089 LEF
pins, 2 outline lines and 2,087 pin-order rows and found 0 differences.
Its self-test moved one pin in a copy of the LEF and failed, as it must.

In both runs ``make spare-check`` found all 1,280 planned spare and tie
cells in the final database, on their planned sites, masters and orientations, with
their inputs on the tie nets and their outputs open. Its self-test moved
one spare by 0.054 um and failed. The largest distance from a standard
cell to a cluster centre is 19.5 um (limit 20 um, at 178.2, 2.3 um).

We also read the GDS of the release run, and that of the record run, with
KLayout and matched every planned spare and tie cell
(``build/par/gpl/spares.txt``) to an instance of its master at its planned
origin and orientation: 1,280 of 1,280 found in each. With
one spare shifted by 0.054 um in a copy of the list, the same reading
reported it missing. That script is not part of the project.

The routed picture with the spare clusters is ``runs/route_spares.png``
(from ``make route-images``): blue marks each spare, white outlines are the
RAMs.

Figures
-------

The 1.1 figures below come from the record run. The release run rebuilt
the same databases, and every item of its sign-off report and every line
of the project's own checks read the same, except the control mutants
(below). Release 1.0's figures come from its release run
(``runs/release_1.0.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0, 8faea6d
     - release 1.1 record run, 9814b39
   * - setup slack, SS, both modes
     - at least 0, and 1.0's or better
     - +15.1 ps
     - +32.8 ps (``ras3_ready`` to ``u_bank3.ras_desc[89]_reg/D``)
   * - hold slack, FF, both modes
     - at least 0, and the goal of 5 ps kept for the chip
     - +5.6 ps
     - +6.75 ps (``vtx3_desc[39]`` to ``u_join3.port_desc[39]_reg/D``)
   * - clock insertion, SS / TT / FF
     - at most 350 ps
     - 319.8 / 258.8 / 230.1 ps
     - 322.7 / 263.2 / 238.0 ps
   * - clock skew, SS / TT / FF
     - at most 80 ps
     - 71.6 / 59.4 / 55.1 ps
     - 68.5 / 60.7 / 62.4 ps
   * - port registers from the mean, SS
     - at most 47.2 ps
     - 21.7 ps
     - 19.1 ps (``u_input1.port_valid_reg``)
   * - clock pin slew at TT
     - at most 60 ps
     - 24.2 ps (30.9 ps with the RAMs)
     - 22.2 ps (31.2 ps with the RAMs)
   * - signal slew at SS
     - at most 320 ps
     - 310.4 ps
     - 281.8 ps (``u_bank2._2878_/A``)
   * - static IR drop, VDD / VSS
     - at most 3%
     - 1.97% / 1.90%
     - 1.97% / 1.90%, both at reorder-buffer RAM 1
   * - power on the workload at TT
     -
     - 106.9 mW
     - 107.0 mW
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 (76 of 378 windows), pass
     - 0 (76 of 378 windows in the run), pass; further draws below
   * - clock trunk on M6/M7
     - 100%
     - 100.00% of 2,184.6 um on 24 nets
     - 100.00% of 2,186.8 um on 24 nets
   * - shapes on reserved tracks, padding violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``scan_en`` tester lead time, SS
     - at most 2,500 ps
     - 1,969.9 ps
     - 2,004.1 ps (latest arrival 2,198.7 ps at
       ``u_join3.port_desc[125]_reg/SE``)
   * - ``scan_en`` steady after an edge, SS
     - at most 500 ps
     - 279.5 ps
     - 276.6 ps
   * - SLVT share
     - at most 35%
     - 17.0% of 70,550 cells
     - 16.6% of 71,984 cells
   * - cells, logic (buffers and ties aside)
     - about 50,000, at most 100,000
     - 49,895
     - 49,895 (spares are not in the netlist's count)
   * - cell area
     -
     - 11,377 um2
     - 11,551 um2
   * - utilization at start
     - 48%
     - 48.0%, aspect 1.200
     - 48.0%, aspect 1.200
   * - scan chains
     - 32, within 5%
     - 32 of 538 or 539 flops, all shift
     - 32 of 538 or 539 flops, all shift
   * - reset: control outputs known
     -
     - 16 of 16 checks, RTL and netlist
     - 16 of 16 checks, RTL and netlist
   * - throughput, unicast workload
     - at least 1.9 primitives a cycle
     - 2.0
     - 2.0
   * - lines, branches
     - 90%, 90%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all / control
     - 85% / 70%
     - 100% / 95%
     - 100% / 95% by the design's own bench, which binds at a release
       (the record run's item counts the second bench too and reads 100%)
   * - die area
     - at most 35,600 um2
     - 35,580 um2
     - 35,580 um2
   * - spare and tie cells
     - about 2% of the logic, every cell within 20 um of a cluster
     - none
     - 1,216 spares and 64 ties in 64 clusters, largest distance 19.5 um


Figures that moved
------------------

Against release 1.0, these figures moved by more than 10 ps or 2%. We
rebuilt 8faea6d to its clock stage and global route for the comparison
(its clock-stage database had the release's MD5 sum, d25f9a43...); its
detailed route and ECO were not rebuilt, so some splits stop there.

- Setup, +15.1 to +32.8 ps, on the same port path from ``ras3_ready`` to a
  bank 3 descriptor register. The Liberty setup arc of ``ras3_ready`` fell
  from 130.9 to 106.8 ps, so the path inside the block gained 24 ps. At
  the clock stage both releases read the path alike (+45.5 and +47.4 ps).
  After global route, 1.0 had four hold buffers between the pin and
  ``u_bank3._2365_`` and 1.1 two (the ECO added a third), and one BUFx2
  costs 19 ps there. The reference register of the port budgets lies about
  6 ps later in 1.1, which takes part of the gain back. We have not split
  the rest, since 1.0's routed database no longer exists.
- Hold at FF, +5.6 to +6.75 ps. The ECO's later rounds aim at 6.5 ps and
  put a BUFx2 in front of each endpoint under it (44 in round 2, 1 in
  round 3). Round 1 added 681 buffers against 1.0's 70 because the ECO
  now reads the parasitics before the SDC and takes the port reference
  register at FF. Timed that way, the as-routed database had 664 endpoints
  under 7 ps, 544 of them from input ports. Timed in 1.0's order it had
  120, and hold +0.10 ps.
- Clock insertion, FF 230.1 to 238.0 ps, and skew, FF 55.1 to 62.4 ps.
  The clock, placement and tree scripts are those of 1.0, so the later
  tree comes from the placement around the spare clusters. At the clock
  stage the insertion already read 231.6 and 238.3 ps at FF. The skew
  moved by only 2.0 ps there (45.2 to 47.2 ps), so its rise came in
  routing, the trunk stage or the ECO, which we did not split.
- Port registers from the mean at SS, 21.7 to 19.1 ps. This is the worst
  of 2,048 registers. At the clock stage it read 18.5 and 17.3 ps, and we
  found no cause beyond the different tree.
- Signal slew at SS, 310.4 to 281.8 ps: weak drivers of long nets are
  upsized before global route (``runs/route_slew.rst``).
- Cells, 70,550 to 71,984, and cell area, 11,377 to 11,551 um2. The
  spares and ties add 1,280 cells and 158.5 um2. The flow has 502 fewer
  cells of its own by the final stage, of which 541 fewer repair buffers
  and 41 fewer clock buffers, offset by 79 more other buffers and one
  more clock gate. The ECO adds 656 buffers more than in 1.0. The SLVT
  share fell from 17.0% to 16.6% because the spares and ECO buffers are
  LVT.
- ``scan_en`` lead time, 1,969.9 to 2,004.1 ps. The latest arrival rose
  by 26.2 ps and the capture clock less setup fell by 8.0 ps. We believe
  the ``scan_en`` buffer tree, built again on the new placement, is the
  cause, but did not check it.
- The Liberty hold arcs of the inputs rose by 6 to 16 ps at every corner
  (``ras`` at SS, 224.1 to 240.1 ps), while every input still meets its
  hold budget with at least 6.75 ps at FF. The input paths carry fewer
  hold buffers from global route than in 1.0 and the tree is a few
  picoseconds later. We did not split this further.

Wire length (452,750 against 453,152 um) and power (107.0 against 106.9
mW) moved by less than 0.1%.


Further DRC draws
-----------------

The drc check of a run draws 76 of the die's 378 windows. On the record
run's final database, which the release run rebuilt, we ran it again with
further draws, each with its own folder, at ``-j 3``: two at a time
while the release run went on, then four at a time after it::

    signoff run signoff/par.toml --only drc --seed N -j 3 --out <folder>

.. list-table::
   :header-rows: 1

   * - draws
     - windows each
     - violations
     - markers of stock-block rules, not judged
     - run time each
   * - default (in the record and release runs)
     - 76
     - 0
     - 33,101
     - 669 s into the release run at ``-j 8``
   * - ``--seed`` 2 to 20
     - 76
     - 0 in every draw
     - 31,548 to 33,915
     - 741 to 881 s at ``-j 3``

We told the windows apart by the cell of the die's 21 by 18 grid in which
the middle of the window's shapes falls (the counting script is not part
of the project). The 20 draws together checked 284 distinct windows of
the 378, with no violation. Of the 94 windows not yet checked, 70 lie at
least partly over a RAM and 57 at least half. The draw is not uniform,
and windows mostly over the RAMs came up less often, as in release 1.0.

What failed or went unchecked
-----------------------------

- DRC has checked 284 of the die's 378 windows on the release 1.1
  database (above); the other 94 have not been checked, 70 of them at
  least partly over a RAM. The RAMs have no
  layout, so DRC inside their outlines checks only what the block draws
  there.
- LVS: the kit has no LVS deck, so the ``lvs`` check traced the GDS's
  metal and vias to the cells' pins and extracted no device. The spare
  cells are traced like any other cell. The RAMs are black boxes taken as
  their LEF pins.
- Antenna: the kit has no antenna rules, so the check does not apply.
- Every timing figure that involves the RAMs rests on their typical-only
  Liberty with a 10% derate, and IR drop on the specification's RAM power:
  these are estimates.
- The timing models equal flat timing at the block's port load of 10 fF;
  away from it their output tables keep ``write_timing_model``'s slope,
  which no check of ours compares with flat timing.
- Mutant 109 survives the design's own bench, as in release 1.0.
- The flow's own final timing report reads setup +14.7 ps against
  sign-off's +32.8 ps on the same path, because that session chooses the
  port budgets' reference register at FF and applies it at SS too
  (``u_bank0.queue_desc[19]_reg``, 322.7 ps, against sign-off's
  ``u_input1.second_record[64]_reg``, 304.5 ps). It errs on the safe
  side and is not judged.
- Several moves against release 1.0 are split only to the clock stage
  (above), since the 1.0 detailed route and ECO were not rebuilt.
- The ECO trial ran on the record run's database (``runs/eco_trial.rst``).
