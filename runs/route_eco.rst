Timing ECO on the routed database
=================================

The ECO stage (``flow/par/eco.tcl``) sits between detailed routing and the
final stage. It extracts the routed database with the kit's rules, reads the
SPEF at SS and FF, and stops if any driver is left unannotated. With setup
and hold slack both at zero or above, it saves the database unchanged.
Otherwise it records the fill and removes it, repairs setup and then hold
(margin 2 ps) on the extracted parasitics, and legalises with every
unchanged cell locked. Each routed fill cell that clears the new, resized
and moved cells and their padding is put back with its own name, master,
location and orientation, and the gaps left over get plain fill
(``FILLER`` and ``FILLERxp5`` of the neighbour's flavour). The stage then
destroys the wires of every net whose pins changed or moved, routes those
nets globally and in detail at eight threads, and stops on any router
violation or open net. The routed result is saved, extracted again and
timed. Hold in shift mode is read afterwards in a second session at FF.

The 2 ps hold margin is there because a new net is timed on a placement
estimate until it is routed, and the routed wire of a hold buffer next to
its load is mostly shorter than that estimate.

Extraction runs in a session of its own
---------------------------------------

Before this fix the stage failed on both routed trials. On ``r1`` the first
iteration of the detailed router counted 709,840 markers at 30% and
1,829,922 at its end, and the router then crashed (``checkConnectivity
break``, segmentation fault). We took the fill for the cause, since that
version removed all fill and placed decap again. On ``r2`` the stage kept
all but six fill cells as routed, and the router still counted 706,134
markers at 30%. We stopped it there.

The same router on an unchanged copy of ``r1``, in a session that did
nothing else, ended its first iteration with no marker. The difference is
``extract_parasitics``, which rewrites the wire of every net in its own
order. A probe on ``r2`` read every wire's opcodes before and after
extraction, and all 72,154 routed nets had changed. For ``u_rob2._617_``,
for example, the wire's count went from 10 to 2. The detailed router reads
those wires back as hundreds of thousands of violations, most likely
because shapes that it had written (patches and via extensions) do not
survive. With extraction moved out of the session, the same ECO routed
clean (below).

The stage therefore never extracts in its own session. A child session
reads the saved database (``drt/par.odb`` before repair, ``eco/par.odb``
after routing), extracts, writes the SPEF and exits without saving, and the
stage reads that SPEF. The earlier version also saved the database after
extracting it, so even an ECO without repair would have handed the final
stage rewritten wires. With the repair branch switched off, the stage now
saved a database identical byte for byte to ``drt/par.odb``. The final
stage itself writes its database and DEF before it extracts.

Trial on ``r2``
---------------

We ran the stage on a copy of ``build/route_trials/r2/drt/par.odb`` (0
router violations) in ``build/route_trials/eco_r2``:

.. code-block:: text

   as routed
     setup SS  WNS    26.3  TNS      0.0
     hold FF   WNS    -2.2  TNS     -2.2
   u_bank1.free_pulse_reg/D (SDFHx1_ASAP7_75t_L)  218.4  216.2   -2.2 (VIOLATED)

Hold repair found 5 endpoints under its margin and inserted five buffers,
which legalisation moved by 5.7 um in total (3.2 um at most). No cell was
resized or moved. Ten nets were routed again. Of 99,479 fill cells, 99,473
went back as routed and six were taken out (three ``DECAPx10``, one
``DECAPx4``, one ``DECAPx1``, one ``FILLERxp5``), and 30 plain fill cells
closed the gaps.

The detailed router read only the ten changed nets' guides (52 wires in
track assignment) and needed two iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (min)
   * - 0
     - 15
     - 8.5 and 14
   * - 1
     - 0
     - 9.6 and 10.4

The two times are from two runs of the same route, the second on a more
loaded machine. Pin access took 12 and 19 minutes. The routed database
had 451,787 um of wire against 451,780 um and 636,318 vias against 636,270.
A comparison of every wire with ``r2/drt`` found 34 nets changed: the five
new nets, the five nets that repair split, ``gclk`` and the 23 nets of the
clock trunk. The router rewrote the trunk although no trunk pin moved.
Wire on M6 and M7 stayed at 30,768 um and 4,703 um. No multi-pin net was
left without a wire. The rule figures read the same on both databases:

.. code-block:: text

   clock trunk on M6/M7        99.46 % of 2186.9 um on 24 nets (136.6 um of pin access aside)
   shapes on reserved tracks   0 (of 81037 shapes on M7/M6)
   padding violations          0

The trunk share is under 100% on ``r2/drt`` already, so the figures
script fails on both, and the ECO did not change it.

.. code-block:: text

   after repair
     setup SS  WNS    26.3  TNS      0.0
     hold FF   WNS     2.0  TNS      0.0
   shift mode
     hold FF   WNS     2.0  TNS      0.0

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS FF (ps)
     - hold TNS FF (ps)
     - shift hold WNS FF (ps)
     - cells added
   * - as routed
     - +26.3
     - 0.0
     - -2.2
     - -2.2
     - -2.6
     -
   * - after repair, estimated
     - n/a
     - n/a
     - +2.0
     - 0.0
     - n/a
     - 5
   * - after repair, extracted
     - +26.3
     - 0.0
     - +2.0
     - 0.0
     - +2.0
     - 5

The stage took 54 minutes at eight threads (pin access 19, detailed route
24, each extraction about 2), with a peak of 16.9 GB. The first of the two
runs with the fix ended on ``ODB-0269``: ``tee`` runs its command without
substitution, so the router got the literal path ``$reports/drc.rpt`` and
failed when it wrote its report, after reaching 0 violations. The command
now goes to ``tee`` as a list. The second run ended with ``invalid command
name "ld.log"`` after its last command, once the shift-mode report was
written. The script had been edited while the run read it, and OpenROAD
evidently took the tail of the new file. All reports and the database were
complete, and the same tail on a run without repair returned 0.

Cells added by repair
---------------------

On ``r1`` the resizer reported two hold buffers (``RSZ-0032`` and the last
line of its table), but 15 cells appeared. Repeating the repair on that
database showed 15 new ``BUFx2_ASAP7_75t_L`` named ``hold14970`` to
``hold14987``, three names missing. The resizer thus inserted 18 buffers and
took three out again, and its own count is not the number of cells added.
The stage now counts the cells that are not in the routed database, by
master, and writes them into ``eco/reports/timing.rpt``. On ``r2`` the two
counts agree (five ``BUFx2_ASAP7_75t_L``).

Fill
----

``filler_placement`` cannot put back the gaps around fill that a script
recreates. The placer keeps the cells that it read for the last
legalisation, so a probe on ``r2/place`` filled every gap a second time
over fill already placed (518,740 cells both times). The stage fills the
gaps itself and then checks every row for empty sites and overlaps. It
also stops if the routed database has any empty site, because its gap fill
would cover a gap that was meant to stay empty.

Shift mode
----------

``read_constraints`` drops the shift SDC's case analysis on ``scan_en``.
With ``set_case_analysis 1`` applied again on ``r2/final``, OpenSTA passes
no clock edge through the clock gates and 27,413 endpoints went unconstrained
(against one, the synchroniser's first stage, with ``scan_en`` free). Hold
WNS read -2.6 ps both ways. The report session therefore keeps ``scan_en``
free, with ``set_false_path -hold -from [get_ports scan_en]`` and its
reason in the script, since sign-off holds it at 1.

Checks seen to fail
-------------------

- The annotation check stopped the stage on ``r1`` without the net
  renaming (256 partially unannotated drivers).
- The row check found 42,234 empty gaps on the unfilled ``r2/place``
  database, and one overlap once a copy of a cell was placed on it.

Not checked
-----------

- The 15 router violations of the first iteration, by type (the report
  is written only at the end and was empty).
- The clock trunk's new wiring beyond its length per layer and the rule
  figures.
- The retry after DRT-1231, which never triggered.
- Sign-off on the ECO database. The stage's own slack is that of the
  kit's extraction rules in OpenROAD.
- A run of the stage after the last edits, which changed comments only.
- Any later routing of the ECO database. It keeps guides only for the
  nets that it routed (114 MB against 131 MB).

Slew repair
-----------

The stage now also repairs when a pin is over Liberty's slew limit, and runs
``repair_design`` ahead of the timing repair. On the trial route with all
three later fixes (``runs/route_second.rst``, build folder ``split``), one
pin was 3.3 ps over 320 ps as routed:

.. code-block:: text

   as routed
     setup SS  WNS    33.6  TNS      0.0
     hold FF   WNS     3.3  TNS      0.0
     max slew  slack/limit -0.010
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   after repair
     setup SS  WNS    33.7  TNS      0.0
     hold FF   WNS     3.3  TNS      0.0
   shift mode
     hold FF   WNS     3.3  TNS      0.0

One BUFx6f went in, one fill cell came out, two nets were rerouted, and the
incremental route reached 0 violations after two iterations (17 minutes of
routing, peak 15.5 GB). After extraction no pin was over the slew or
capacitance limit at SS (worst slew at 89% of the limit). Sign-off has not
read this database.
