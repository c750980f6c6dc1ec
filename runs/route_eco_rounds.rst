Timing ECO in rounds
====================

Commit 4fa39f8 made the timing ECO repair hold to 7 ps again and run it in
rounds (``flow/par/eco_stage.sh``): while hold at FF reads under 5 ps in
either mode after a round, the next round starts from that round's routed
database, three rounds at most. ``make signoff SIGNOFF_FLAGS=--record`` ran
on a clean clone of 4fa39f8 (build folder in an empty cache folder). It
was stopped after the final stage had failed (below), so it made no
record and no views.

Stages before the ECO, at 4 threads unless stated: floorplan 8 s, grid
54 s, global placement 39 s, placement 58 s and clock tree 209 s on one
thread, global route 198 s, detailed route 1,112 s at 8 threads.

.. list-table::
   :header-rows: 1

   * - round
     - as routed, setup SS / hold FF
     - hold repair
     - nets rerouted
     - after, hold FF func / shift
   * - 1 (from the detailed route)
     - +47.4 / -7.4 ps (TNS -371.6 ps)
     - ``repair_timing -hold``, 733 BUFx2
     - 1,472
     - +2.0 / +2.0 ps, setup +36.2 ps
   * - 2 (from round 1)
     - +30.0 / +2.0 ps
     - ``repair_timing -hold``, 9 BUFx2
     - 23
     - +2.8 / +2.8 ps, setup +30.0 ps
   * - 3 (from round 2)
     - +30.0 / +2.8 ps
     - ``repair_timing -hold`` found 5 endpoints and added nothing
     - 5
     - +2.8 / +2.8 ps

The stage took 2,684 s for the three rounds at 8 threads. Setup reads
+36.2 ps after round 1 in that round's own session and +30.0 ps as routed
in round 2's; the two sessions read the same database with different
reference registers for the port budgets; the 6 ps have not been split
further.

Round 3 did not converge: ``repair_timing`` read the worst endpoint at
+2.77 ps, tried buffers, took them out again, and ended at +7.06 ps with
nothing added. A net whose buffer is taken out again reads from placement
afterwards (the five nets then had their pins but no wire), so repair
judged the endpoints met on estimated wires. The three endpoints under
5 ps after round 2, read again on its extraction in a session of their own:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold FF
     - setup SS
   * - ``u_rob3.u_ram.u_macro/wdata_in[7]``
     - +2.77 ps
     - +691.67 ps
   * - ``u_bank1.queue_desc[28]_reg/D``
     - +3.72 ps
     - +771.97 ps
   * - ``u_bank1.command_data[40]_reg/SI``
     - +4.84 ps
     - +746.99 ps

Each has ample setup, so from round 2 the stage now puts a BUFx2 straight
in front of each endpoint pin under 5 ps that has at least 50 ps of setup
(``insert_buffer -load_pins``), in place of ``repair_timing -hold``. That
change has been started on round 2's database as a round 3 in a folder of
its own; its first start stopped on a wrong pin look-up after listing the
three endpoints above, and the second had not finished when this record
was written. It has not yet routed, and no build has run it.

Final stage
-----------

The final stage of the same run routed the trunk again for three rounds
(``flow/par/trunk_fix.tcl``) and then stopped on a stray copy of the
script's last lines, which read an unset variable; commit f5ced03 takes
them out. Its report was empty, so the number of jogs left is not known.
The next clean build and the trunk stage that followed from it are in
``runs/route_trunk_stage.rst``.
