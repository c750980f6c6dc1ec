First record run of release 1.1, and the trunk stage
====================================================

Record run at 9e87ab3
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
9e87ab3, with ``build/`` a link to an empty cache folder, from 17:34 to
about 19:55 by the machine's clock. The clone lay outside the project's
usual place, so the sign-off command found no locked limits to compare
(``lock`` N/A); that is allowed for a record, not for a release.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - note
   * - floorplan, grid, global placement
     - 7 s, 51 s, 38 s at 4 threads
     -
   * - placement, clock tree
     - 61 s, 227 s on one thread
     -
   * - global route
     - 190 s at 4 threads
     - no overflow
   * - detailed route
     - 1,020 s at 8 threads
     - 0 violations
   * - timing ECO
     - 1,697 s at 8 threads, two rounds
     - round 1: as routed setup +47.4 ps, hold -7.4 ps (TNS -371.6 ps);
       733 BUFx2 from ``repair_timing -hold``; hold +1.96 ps (func) and
       +2.00 ps (shift) once routed. Round 2: a BUFx2 straight in front of
       each of the 7 endpoints under 5 ps; +5.64 ps and +5.60 ps, setup
       +30.0 ps
   * - final stage
     - 2,056 s at 8 threads
     - three rounds of routing the trunk again (below)
   * - views, model check
     - about 6 min, 109 s
     - model check passed at SS and FF

The sign-off command ended::

   SIGNOFF FAIL par (not signed off): 26 passed; failed: rebuilt, goals;
   not applicable: lock, frozen, antenna, levels, faults, record

- ``goals``: hold at FF +4.53 ps in both modes, under the 5 ps goal, on
  the scan hop ``u_xbar.g_output[2].upper[0]_reg`` to
  ``u_xbar.g_output[0].upper[3]_reg/SI``. The flow's own timing of the
  final database read the same +4.53 ps (an OpenSTA session with the
  flow's SPEF); the ECO had read +5.60 ps as its worst before the final
  stage. The capture clock of that hop comes from
  ``clock_trunk_tap_1_2``, one of the trunk nets that the final stage
  routed again after the ECO.
- ``rebuilt``: the committed views are release 1.0's and the run wrote no
  ``views/par.spares`` yet; expected before the views are renewed.
- Setup +33.3 ps at SS, signal slew 281.9 ps at SS on
  ``u_bank2._2878_/A`` (release 1.0: +15.1 ps and 310.4 ps), IR drop
  1.97%, clock skew 38.8 ps, 0 DRC violations in the drawn windows, 30 of
  30 mutants: these passed.

Of the project's 17 steps, ``route-figures`` failed as well: the clock
trunk read 99.98% of 2,191.3 um on M6 and M7, with 0 shapes on reserved
tracks and 0 padding violations. ``signoff-run`` and ``route-figures``
failed, the other 15 passed (``spare-check`` and ``pins-check`` with their
self-tests among them).

Trunk jogs
----------

The detailed route left three trunk nets with a short M5 jog between two
VIA56 cuts, more than 1.5 um from any of their pins: the trunk changes
from one M6 track to the next where another net holds the next stretch of
its track. At ``clock_trunk_tap_2_1_net`` that net is the leaf clock net
``u_join2.g_record[3].entry_clk_copy_1`` on M6, and the nearest M7 track
holds the centre repeater's vertical trunk.

.. list-table::
   :header-rows: 1

   * - net
     - jog after the detailed route (um)
   * - ``clock_trunk_tap_1_2_net``
     - M5 at x 77.088, y 103.748 to 103.964
   * - ``clock_trunk_tap_2_1_net``
     - M5 at x 100.896, y 77.828 to 77.980
   * - ``clock_trunk_tap_3_1_net``
     - M5 at x 163.104, y 65.028 to 65.308

The final stage then obstructed M5 for 1 um around each jog, took the
net's wire out and routed it again, three rounds in one session. Round 1
cleared ``tap_1_2`` and moved the other two jogs (``tap_2_1`` 1.1 um
east; ``tap_3_1`` to x 190.032, y 72.580); rounds 2 and 3 left
``tap_2_1`` at x 102.864 and ``tap_3_1`` at x 190.032, both inside
obstructions made in round 2, with 0 router violations.

Two runs on that final database, each in a fresh session at 4 threads
with every trunk jog's wire taken out:

.. list-table::
   :header-rows: 1

   * - M5 obstruction around each jog
     - result
   * - 3 um on every side
     - stopped when the 8 um run below had answered
   * - 8 um along the trunk, 0.5 um across it
     - both nets on M6 and M7, 0 router violations, 13 min 36 s

Commit 58b2a75 put the 8 by 0.5 um obstruction into the final stage, and
commit 8155e2c moved the routine to the end of the detailed route stage, so
that the ECO would read the clock's final arrivals. A run of that commit
routed the detailed route and then three trunk rounds in the same session:
all three jogs stayed where they were (``tap_2_1`` at x 102.864, inside
its obstruction), and ``tap_3_1`` gained a second one at x 190.032. So a
second ``detailed_route`` in one OpenROAD session ignored obstructions made
after its first; every success so far came from the first route of a
session.

The trunk stage
---------------

``flow/par/trunk_stage.sh`` is now a stage of its own between the detailed
route and the timing ECO. Each round is an OpenROAD session of its own
(``flow/par/trunk_fix.tcl``) on the stage's copy of the database; the
obstructions stay in the database from round to round and a last session
takes them out. The ECO reads the trunk stage's database, and the final
stage only reports jogs (``reports/trunk_jogs.rpt``); the rule figures
fail on any.

A first run of the stage on the detailed route's database of the 8155e2c
run cleared ``tap_1_2`` and ``tap_2_1`` in round 1 (357 violations from
the signal wires crossing the obstructions in the router's first
iteration, 0 after its third), but ``tap_3_1``'s new obstruction covered
the output pin of ``clock_trunk_tap_3_1`` itself, and the net then left
the pin through M3 and M4 at x 164.5. Stopped short of the net's own pins
by 2 um, the obstructions shrank to 1.2 um at ``tap_2_1`` (an ICG clock
pin lies 1.9 um north of the jog); that run was stopped after its first
round. The obstruction now stops 1 um short of the net's own pins.

With that, the stage on the same database (copied to a folder of its own,
8 threads) routed the three nets again in round 1: 6 router violations
after the first iteration, 0 after the second. Round 2 found no trunk net
off M6 and M7, and the last session took out the 4 obstructions. The stage
took 734 s.

Trunk stage, ECO and final stage on that database
--------------------------------------------------

The stage's database from the run above went on through the ECO stage
(``flow/par/eco_stage.sh``) and the final stage of commit e021aba, run by
hand in a clean clone whose build folder held only that database, the
synthesised netlist and the kit rules; then ``signoff run --only slack``
with its own ``--out``, and the rule figures
(``flow/scripts/rule_figures.tcl``) on the final database. This is not a
record run: no views, no full sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ECO round 1
     - 735 BUFx2 from ``repair_timing -hold``; hold at FF +2.13 ps (func),
       +2.10 ps (shift) once routed
   * - ECO round 2
     - a BUFx2 in front of each of 11 endpoints from +2.13 to +6.27 ps;
       +5.85 ps, +5.90 ps
   * - ECO round 3
     - a BUFx2 in front of each of 6 endpoints from +5.20 to +6.42 ps
       (``u_join1.port_desc[42]_reg/D`` the lowest); +6.54 ps, +7.00 ps.
       The stage took 2,622 s at 8 threads
   * - final stage
     - 0 trunk nets off M6 and M7
   * - ``signoff run --only slack``
     - PASS, 36 of 36 items: setup +33.4 ps at SS, hold +6.54 ps at FF
   * - rule figures
     - clock trunk 100.00% of 2,186.9 um on 24 nets on M6 and M7, 0 shapes
       on reserved tracks, 0 padding violations

ECO round goal
--------------

The run at 9e87ab3 read hold +5.60 ps in the ECO and +4.53 ps in
sign-off. The trunk stage removes the cause found (the trunk routed again
after the ECO). The ECO's later rounds now aim at 6.5 ps all the same
(``ECO_ROUND_GOAL``), 1.5 ps above the goal: round 2 buffers every endpoint
under 6.5 ps with 50 ps of setup, and rounds continue while either mode
reads under 6.5 ps. On the 9e87ab3 run's round-1 database that listed 12
endpoints from +1.96 to +6.45 ps, all with at least 260 ps of setup; that
round was stopped before it routed, when the trunk fix moved.

What is open
------------

- The trunk stage and the ECO with the 6.5 ps round goal have run
  together once, by hand, from an earlier commit's detailed route
  (above); no ``make signoff`` has run them.
- The record run of release 1.1, the release run, the renewed views and
  the ECO trial on the 1.1 final database are still to be made.
