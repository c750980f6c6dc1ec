Worst signal slew at SS
=======================

Sign-off of release 1.0 read the worst signal slew at SS as 310.4 ps
against Liberty's 320 ps, on ``u_bank1.queue_desc[152]_reg/D``. We read
the same figure in OpenSTA on the release build of commit 8faea6d (final
database, SS libraries, functional constraints, the clock tree built),
once with the flow's extraction (``eco/par.spef``) and once with
sign-off's ``SS.spef``. The two extractions gave the same slew, to
0.1 ps, on all 261 pins above 80% of the limit.

Cause
-----

Every net within 15% of the limit is a long net from a weak
combinational driver. In the bank writers, a record bit leaves an
``INVx1_ASAP7_75t_L`` beside the RAM's data register (``command_data``)
in the bank channel and also feeds the descriptor queue at the east edge,
beside the ``ras`` pins. For bank 1 that is about 89 um. Placement follows
the floorplan here. The channel of banks 0 and 1 lies at about x = 105 um
and bank 1's queue at x = 193 um, while in bank 3, whose channel lies
near the east edge, the queue is about 30 um from the inverter. The wires detour little
(103.3 um routed for 89.0 um Manhattan on the worst net, mostly M6).

The global-route stage estimated these wires at 0.17 to 0.18 fF/um, and
extraction reads them at 0.19 to 0.24 fF/um on M4 as well as on M6. The
stage's ``repair_design -slew_margin 20`` repairs only above 256 ps, and
its estimate put these nets between 202 and 255 ps, so none was touched.
Extraction then read them 5 to 41% slower.

The figures below come from the release build (final database, flow's
SPEF) and from a rerun of ``flow/par/grt.tcl`` as released, on a copy of
the release's clock-stage database (MD5 d25f9a43...). That rerun gave the
release's own global-route report (setup -5.9 ps, TNS -20.8 ps, hold
+9.2 ps). Its slews are read on the global-route parasitics at the end of
the stage. All the drivers have fanout 2, except the OR5x1 (fanout 1).

.. list-table::
   :header-rows: 1

   * - load pin
     - net, driver
     - Manhattan, routed
     - wire cap, route / extracted
     - slew, route / extracted
   * - ``u_bank1.queue_desc[152]_reg/D``
     - ``u_bank1.write_record[46]``, ``INVx1_ASAP7_75t_L``
     - 89.0 um, 103.3 um
     - 18.3 / 22.5 fF
     - 246.3 / 310.4 ps
   * - ``u_bank1.command_data[46]_reg/D``
     - same net
     - 8.4 um
     - 18.3 / 22.5 fF
     - 243.4 / 302.7 ps
   * - ``u_bank1.queue_desc[136]_reg/D``
     - ``u_bank1.write_record[32]``, ``INVx1_ASAP7_75t_L``
     - 89.1 um, 89.7 um
     - 15.7 / 21.9 fF
     - 212.3 / 299.7 ps
   * - ``u_bank1.queue_desc[144]_reg/D``
     - ``u_bank1.write_record[63]``, ``INVx1_ASAP7_75t_L``
     - 92.9 um, 106.4 um
     - 18.7 / 20.7 fF
     - 251.6 / 285.4 ps
   * - ``u_bank3._2868_/A``
     - ``u_bank3.command_valid``, ``INVx1_ASAP7_75t_L``
     - 78.0 um (span), 80.6 um
     - 14.3 / 15.6 fF
     - 253.0 / 274.0 ps
   * - ``u_bank0.write_desc[70]_reg/D``
     - ``pair_desc[70]``, ``OR5x1_ASAP7_75t_SL`` in ``u_join0``
     - 83.9 um, 92.6 um
     - 17.3 / 22.5 fF
     - 202.1 / 273.4 ps
   * - ``u_bank1.queue_desc[138]_reg/D``
     - ``u_bank1.write_record[34]``, ``INVx1_ASAP7_75t_L``
     - 81.1 um, 99.7 um
     - 18.5 / 18.6 fF
     - 254.6 / 267.1 ps

Fix at global route
-------------------

Before the global route, ``flow/par/grt.tcl`` now gives every
combinational driver of x1 or weaker the x2 of its cell, where the kit has
one, if the pins of its net span 60 um or more. It then legalizes the
cells. Every net above 256 ps in the release's extraction spans 78 um or
more. Flops and dont_touch cells are left alone, and cells without an x2
(OAI21x1 among them) are left to the repair. On the release's clock-stage
database the rule changed 364 cells: 171 ``INVx1_ASAP7_75t_L``,
97 ``OR5x1_ASAP7_75t_SL``, 29 ``NAND2x1_ASAP7_75t_SL``,
28 ``NOR2x1_ASAP7_75t_SL``, 14 ``AO21x1_ASAP7_75t_L``,
14 ``NOR2x1_ASAP7_75t_L`` and 11 ``NAND2x1_ASAP7_75t_L``.

In the first trial of the rule, the route after repair took
``pair_record[321]`` (an OR5x1 in ``u_join2``, 48 um of pin span) over
165 um, and the stage ended with 349.2 ps on
``u_bank2.write_record[65]_reg/D``. A second round of ``repair_design``,
on placement estimates, found that net and changed nothing. The stage
now reads slew on the routed wires after the repair round. If any slew
is within 20% of its limit, it repairs again with global-route
parasitics. In the trial that round inserted 4 buffers in 2 nets.

We ran the stage with both changes from the release's clock-stage
database on a private copy, at 4 threads, in 261 s including our slew
listing.

.. list-table::
   :header-rows: 1

   * - at global route
     - as released (rerun)
     - with the fix
   * - slew violations at 20% margin, first repair
     - 63
     - 35
   * - repair buffers
     - 107 in 57 nets, 11 cells resized
     - 65 in 35 nets, then 4 in 2 nets
   * - setup before repair (WNS, TNS)
     - -15.3 ps, -91.9 ps
     - -4.0 ps, -9.7 ps
   * - setup after the stage (WNS, TNS)
     - -5.9 ps, -20.8 ps
     - +1.0 ps, 0.0 ps
   * - hold after the stage
     - +9.2 ps
     - +9.1 ps
   * - hold buffers
     - 7,478
     - 7,722
   * - design area
     - 18,287 um2
     - 18,309 um2
   * - worst slew after the stage
     - 255.8 ps (``u_bank1._2882_/A``)
     - 254.4 ps (``u_rob2._2479_/A``)
   * - ``u_bank1.queue_desc[152]_reg/D``
     - 246.3 ps
     - 133.1 ps (``INVx2_ASAP7_75t_L``)
   * - ``u_bank1.queue_desc[136]_reg/D``
     - 212.3 ps
     - 118.0 ps
   * - ``u_bank1.queue_desc[144]_reg/D``
     - 251.6 ps
     - 133.7 ps
   * - ``u_bank1.queue_desc[138]_reg/D``
     - 254.6 ps
     - 143.6 ps
   * - ``u_bank3._2868_/A``
     - 253.0 ps
     - 130.2 ps
   * - ``u_bank0.write_desc[70]_reg/D``
     - 202.1 ps
     - 114.8 ps (``OR5x2_ASAP7_75t_SL``)

As an estimate of the extracted result, we applied the same rule to the
release's final database and kept its extracted wires. The rule changed
336 drivers there, and the worst slew fell from 310.4 ps to 258.9 ps, on
a clock gate's enable in ``u_join2`` that an ``OAI21x1_ASAP7_75t_L``
drives. On the pins of the first table it gave:

.. list-table::
   :header-rows: 1

   * - load pin
     - release, extracted
     - rule applied, same wires
   * - ``u_bank1.queue_desc[152]_reg/D``
     - 310.4 ps
     - 172.8 ps
   * - ``u_bank1.command_data[46]_reg/D``
     - 302.7 ps
     - 157.7 ps
   * - ``u_bank1.queue_desc[136]_reg/D``
     - 299.7 ps
     - 165.3 ps
   * - ``u_bank1.queue_desc[144]_reg/D``
     - 285.4 ps
     - 158.5 ps
   * - ``u_bank3._2868_/A``
     - 274.0 ps
     - 146.2 ps
   * - ``u_bank0.write_desc[70]_reg/D``
     - 273.4 ps
     - 163.3 ps
   * - ``u_bank1.queue_desc[138]_reg/D``
     - 267.1 ps
     - 155.4 ps

We then ran ``flow/par/drt.tcl`` on that global route (2,120 s at
4 threads; 13,499, 1,229, 597, 10, 1, 1, 0 violations by iteration) and
extracted it as the ECO stage does. As routed, setup read +21.4 ps at SS
(the release read +19.6 ps at the same point), and the worst slew was
280.2 ps (0.876 of the limit) on ``u_bank2._2148_/A``. That net comes
from the QN of an ``SDFHx1_ASAP7_75t_L``, which the rule leaves alone,
and runs 95 um (236.5 ps at global route). The pins of the first table
read 134.5 ps (``queue_desc[152]``), 123.7, 99.3, 118.5, 151.3, 164.1 and
133.7 ps, in the table's order.

Slew margin in the timing ECO
-----------------------------

``flow/par/eco.tcl`` now repairs when any net on the extracted parasitics
is within 10% of its slew limit, and runs ``repair_design -slew_margin
10``. Before, it repaired only a violation. Its ``timing.rpt`` gives the
worst slew over its limit as routed and after repair. The margin is not
there for the spread between extractions, because the flow's and
sign-off's read the same. It covers what the stage itself adds after the
check, namely hold buffers at the pins of routed nets and rerouted
neighbours. On the release, the ECO stage read 315.2 ps as routed on the
pin where sign-off read 310.4 ps. The 32 ps of the margin also keeps the
repair to a few nets.

We tested the repair part on a private copy of the release's detailed
route, with our own extraction of it (20 s). Before repair the worst slew
was 315.2 ps (0.985 of the limit) on ``u_bank1.queue_desc[152]_reg/D``.
``repair_design -slew_margin 10`` found the 2 nets above 288 ps, both in
``u_bank1`` (``write_record[46]`` and ``[32]``), and inserted one
``BUFx6f_ASAP7_75t_L`` in each. Afterwards the worst slew was 285.5 ps
(0.892) on ``u_bank1.queue_desc[144]_reg/D``, with the two changed nets
on placement estimates.

Not run
-------

- The full ECO stage with the new margin. We started it at 4 threads on
  the copy of the release's detailed route and stopped it after its repair
  (2 ``BUFx6f_ASAP7_75t_L`` for slew, 67 ``BUFx2_ASAP7_75t_L`` for hold),
  to keep within the machine's share, so its route and its report after
  repair are untested.
- The timing ECO, final stage and sign-off on the fixed route.
- Cells without an x2 still drive long nets. The worst of them after the
  fix is the OAI21x1 above, at 81% of the limit when extracted.
