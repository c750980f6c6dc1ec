Hold target in the timing ECO
=============================

The block is to keep 5 ps of hold at FF in both modes, because flat timing
at the chip reads hold inside a hard block a few ps worse than the block
alone. The second full run ended at +3.9 ps, on a scan hop inside
``u_bank1``. We tried the target in the ECO stage on a trial database: the
detailed route of commit c7386a8's clock stage (trunk buffers mirrored, trial
f1 of ``runs/route_trunk.rst``), taken as the routed database and given to
``flow/par/eco.tcl``. As routed, it read setup +22.5 ps at SS and hold
-1.4 ps at FF on the flow's own extraction, with three endpoints below 0.

The scan hops are timed in functional mode as well (the SI check of the
scan flop has no condition on SE), so a repair in functional mode covers
both modes.

.. list-table::
   :header-rows: 1

   * - trial
     - hold margin
     - endpoints below it
     - cells added
     - nets rerouted
     - router violations by iteration
     - result
   * - e1
     - 9 ps
     - 338
     - 324 BUFx2, 1 BUFx6f
     - 649
     - 271, 21, 12, 10, ... 7 ... 16, 54, 96, 103, 43 (45 iterations)
     - stopped after 3,812 s at 8 threads: ``416 nets left unrouted``
   * - e2
     - 6 ps
     - 57
     - 54 BUFx2, 1 BUFx6f
     - 110
     - 62, then 1 in each of 20 iterations
     - stopped after 1,835 s at 6 threads: ``418 nets left unrouted``

Both trials left about 417 nets not routed, although only 649 and 110
nets had been changed, and nearly the same number in both. The ECO clears
the guides of every net that it does not change, so that the router does
not route the whole block again. Our first reading was that a neighbour
whose wire the router rips up has no guide to be routed again by; trial e5
below does not bear that out. The one short left in e2 (M3, between
``attr1_rsp_data[75]`` and ``rec_data[487]`` at (132.1, 2.2) um) lies at the
south pin edge, away from any new buffer.

The stage as committed for the closing run aims at 5 ps with a 6 ps margin
and 20 router iterations. If that attempt fails, it runs again from the
routed database and repairs violations only, as in the second run.

Closing run and diagnosis
-------------------------

In the closing run (``runs/signoff_closing.rst``) the routed block read
hold +2.1 ps at FF (+1.1 ps in shift mode). The first attempt added
35 BUFx2, one BUFx4f and one BUFx6f for the 36 endpoints below 6 ps,
rerouted 73 nets, and the router ended with 0 violations. The stage still
stopped on ``Error: eco.tcl, 418 nets left unrouted``, and the second
attempt found no violation and saved the routed database unchanged.

Three more trials on f1 looked at the open nets.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - e3
     - every signal net with a pin within 3 um of a new cell also rerouted,
       with a fresh global route (7,250 nets)
     - stopped by hand in the first router iteration (9,442 violations),
       to free the machine for the closing run's checks
   * - e4
     - as e2, 3 router iterations, the open nets listed before the check
     - 4 nets without any wire (``u_bank1._762_``, ``u_bank2._199_``,
       ``u_bank3._938_``, ``u_xbar._279_``), each unchanged by the ECO, of
       three pins and without a guide; ``design_is_routed`` counted 430
       nets not routed, so the rest have wires that no longer reach every
       pin
   * - e5
     - as e2, with the guides of the 7,250 signal nets within 3 um of a
       new cell kept
     - 0 violations after three iterations, 500 nets counted not routed,
       the same 4 without any wire

Trial e5 repeated e2 with the guides of every signal net within 3 um of a
new cell kept (7,250 nets), without rerouting them. The router went from 79
violations to 0 in three iterations, and still ``design_is_routed`` counted
500 nets not routed, and the same four nets as in e4 were left without any
wire. So the missing guides of the neighbours are not the cause, or not the
only one. What removes those four wires, and what the check counts in the
others, is still open. Each trial ran about 45 minutes.

Correction and cause
--------------------

The counts above are not counts. ``Error: eco.tcl, 418 nets left
unrouted`` names the line of ``flow/par/eco.tcl`` that raised the error
(418, and 430 and 500 in later versions of the script), followed by its
message; the records of e1, e2, e4, e5 and of the closing run read that
line number as the number of open nets. What the trials did show is:

- ``global_route -end_incremental`` takes the wire off a few nets that the
  repair marked dirty although their pins did not change (``u_xbar._279_``
  on the closing run's database, four nets on f1). Such a net is then left
  with neither wire nor guide, and the detailed router does not see it.
- In the closing run the first detailed route stopped with DRT-1231 (no
  access point on ``u_join0.port_desc[108]_reg/SE``, beside a new buffer,
  on a net of the ``scan_en`` tree). The script then rerouted that net and
  ran the router again in the same session. That second route ended with 0
  violations, but left nets without a complete wire: trial e6 on the
  closing run's routed database repeated it and counted more than a
  thousand such nets in the ODB-0232 warnings.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - e6
     - closing run's routed database, 6 threads, 20 iterations; every net
       left without wire by the global route given a guide again
     - 35 BUFx2, one BUFx4f, one BUFx6f, 73 nets rerouted, one net without
       wire repaired; DRT-1231 on the same pin, then the second route in
       the same session left more than a thousand nets without wire
   * - e7
     - as e6, with the second route in a fresh session from the routed
       database, the nets of the failed pins rerouted as well
     - cut off in its second session when the build machine was shut down;
       no result

With those changes (commit a9fa1ae) the stage ran again in a rebuild of
the flow up to detailed route (r1 below), and then in two trials on r1's
routed database, at 4 threads. The routed database of r1 read setup
+19.6 ps and hold -0.3 ps at FF (a ``wd_in`` pin of bank RAM 0); the repair
added 29 BUFx2 for a 6 ps margin, and one net (``u_bank2._199_``) lost its
wire in the incremental global route and got a guide again.

.. list-table::
   :header-rows: 1

   * - trial
     - guides and wires
     - result
   * - r1
     - guides of the changed nets only; DRT-1231 on
       ``u_join0.port_desc[108]_reg/SE`` in the first session, its net
       ``net1415`` rerouted in a second
     - second session: 98, 8, 11, 11, 8 ... 8, then 52 violations in
       iterations 12 to 15 (39 Lef58EolKeepOut, 5 Lef58SpacingEndOfLine,
       4 spacing, 4 shorts), all among ``u_join0`` nets around (80, 132)
       um where ``net1415`` runs; the stage fell back
   * - C
     - every net keeps its guide; same DRT-1231 and second session
     - 67, 10, 12, 4, 4, 0 violations, routed in 13 minutes; setup
       +19.6 ps, hold +5.6 ps at FF, +5.0 ps in shift mode
   * - B
     - every net keeps its guide and every signal wire is destroyed (a full
       detailed route of the repaired block)
     - no DRT-1231; 13,405, 1,206, 549, 1, 1, 0 violations, routed in
       30 minutes; setup +17.9 ps, hold +5.0 ps at FF, +4.4 ps in shift
       mode

So the open nets of the earlier trials came from the neighbours: a net
that the router rips up beside a new cell or a rerouted net has no guide
once the script has cleared it, and the router can neither route it again
nor leave it. Trial C keeps the routed wires of every unchanged net and
its timing; trial B reroutes everything and lost 1.7 ps of setup and
0.6 ps of hold. The stage takes C's way. In both, shift mode read the hold
of an input port (``vtx2_desc[10]`` to ``u_join2.port_desc[10]_reg``)
0.6 ps worse than functional mode, where the repair is made, so the stage
now aims 7 ps (2 ps above the target).

The stage now (1) keeps every net's guide; (2) gives every signal net that
has its routed pins but no wire a new guide, before and after the
incremental global route, and fails if a net to be routed has no guide;
(3) on DRT-1231 writes the nets of the failed pins to a file and starts
the stage again in a new session from the routed database, with those
nets rerouted too, three sessions at most; (4) names the incomplete nets
with ``design_is_routed -verbose`` when the check fails.

The stage at 7 ps
-----------------

Two builds ran the stage as committed at b5ae50f and a284109, from two
different routed databases: the place and clock stages still ran on four
threads then and gave two different clock trees in turn, which is why they
now run on one thread (``flow/lib/flow.tcl``, ``Makefile``).

.. list-table::
   :header-rows: 1

   * - routed database
     - as routed (setup, hold at FF)
     - repair
     - sessions
     - after the ECO, flow (setup, hold func / shift)
     - sign-off's slack check
   * - that of the closing run (X)
     - +16.7, +2.1 ps
     - 59 BUFx2, one BUFx4f, one BUFx6f
     - 2 (DRT-1231 on ``u_join0.port_desc[108]_reg/SE``); 111, 13, 7, 0
       violations
     - +16.7, +5.0 / +5.0 ps
     - setup +10.3 ps, hold +5.04 ps
   * - that of r1 (Y), as the one-thread stages give it
     - +19.6, -0.3 ps
     - 70 BUFx2
     - 3 (DRT-1231 on ``u_join0.port_desc[108]_reg/SE``, then on
       ``u_bank0.command_data[5]_reg/D`` in the second); 108, 19, 15, 4,
       4, 0 violations in the third; 1,993 s at 8 threads
     - +19.6, +5.6 / +5.6 ps
     - setup +15.1 ps, hold +5.61 ps

The second is the database of release 1.0; its views are committed, and
the release run (``runs/release_1.0.rst``) rebuilt it from nothing. On
both, the repair ended at 7.0 ps on its estimate, and the worst hold after
the route was the path from ``u_xbar.out_flit[224]_reg`` into reorder-buffer
RAM 3's ``wdata_in[32]``: the route took 2.0 ps back on X and 1.4 ps on Y.
