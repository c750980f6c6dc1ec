Release 1.0 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
8faea6d, with ``build/`` a link to an empty cache folder and the clone
placed so that the sign-off command found the locked limits. The target
removes the build folder, rebuilds the block from the RTL to GDS and its
views, checks the timing models, runs ``signoff run signoff/par.toml
--release`` and then the project's own checks. Commit 8faea6d is release
1.0: its flow gives the routed database of ``runs/route_eco_hold.rst``
(the ECO at 7 ps on database Y), and its committed views came from an
earlier build of the same flow. This run rebuilt everything from nothing;
its clock-stage database had the same MD5 sum as that build's
(d25f9a43...), its detailed route and ECO went through the same violation
counts, and the sign-off command's ``rebuilt`` check found all seven
committed views equal to the new ones.

The whole target took 1 h 33 min (23:01 to 00:34 by the machine's clock)
with nothing else on the machine until the project's own checks, beside
which three DRC draws of the routed database began (below). It ended::

   signoff: 13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - note
   * - synthesis and kit rules
     - 26 s
     - 53,155 cells after synthesis
   * - floorplan, grid, global placement
     - 7 s, 57 s, 28 s at 4 threads
     -
   * - placement
     - 53 s on one thread
     -
   * - clock tree
     - 210 s on one thread
     - clock-stage database d25f9a43..., as in the build of the views
   * - global route and repair
     - 177 s at 4 threads
     - no overflow
   * - detailed route
     - 1,045 s at 8 threads
     - 13,310, 1,253, 541, 15, 3, 2, 2, 0 violations by iteration
   * - timing ECO
     - 2,005 s at 8 threads
     - as routed: setup +19.6 ps, hold -0.3 ps at FF on the flow's
       extraction; 70 ``BUFx2_ASAP7_75t_L`` added for hold, none for
       setup; three route sessions, the second and third after the router
       found no access point on ``u_join0.port_desc[108]_reg/SE`` and then
       ``u_bank0.command_data[5]_reg/D``; the last route went 108, 19, 15,
       4, 4, 0 violations; after it setup +19.6 ps, hold +5.6 ps in both
       modes
   * - final stage and GDS
     - 69 s, then 35 s
     -
   * - views
     - about 6 min
     - Liberty at SS, TT and FF, each corner in a session of its own
   * - model check
     - about 1.5 min
     - SS and FF models against flat timing, both PASS
   * - ``signoff run --release``
     - 13 min at ``-j 8``
     - the tool's own times: gatesim 611 s, DRC 714 s, mutants 744 s,
       clocks 783 s
   * - the project's own checks
     - 11 min
     - scan shift, reset runs, clock report, route figures, ``scan_en``
       timing, pictures, floorplan and VT checks

The sign-off command's summary:

.. code-block:: text

   PASS  lock  rebuilt  placement  size  structure  grid  design  equiv  parasitics
         electrical  slack  corners  lvs  crossings  macros  rtl  power  routing
         coverage  bench  ir  gatesim  drc  mutants  exceptions  constrained  clocks
         sdc  goals  record
   N/A   frozen     the configuration freezes nothing
   N/A   antenna    the kit has no antenna rules
   N/A   levels     no macro is a hardened block with a gds and no netlist
   N/A   faults     no [[fault]] is listed for this run
   SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``"release": true`` and an empty ``not_run`` list. The
``record`` check held 16 figures within 2% of ``runs/signoff.csv`` (the
closing run's), slack within 2% of the period: setup +15.1 ps against
+12.0 ps recorded, hold +5.6 ps against +2.5 ps.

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
   SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: 13 passed, 0 failed

Figures
-------

The closing run is ``make signoff SIGNOFF_FLAGS=--record`` at commit
4b42f5d (``runs/signoff_closing.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - closing run, 4b42f5d
     - release run, 8faea6d
   * - setup slack, SS, both modes
     - at least 0
     - +12.0 ps
     - +15.1 ps (``ras3_ready`` to ``u_bank3.ras_desc[96]_reg/D``)
   * - hold slack, FF, both modes
     - at least 0, and the goal of 5 ps kept for the chip
     - +2.5 ps
     - +5.6 ps (``u_xbar.out_flit[224]_reg`` to ``u_rob3`` RAM
       ``wdata_in[32]``)
   * - clock insertion, SS / TT / FF
     - at most 350 ps
     - 320.1 / 258.7 / 229.9 ps
     - 319.8 / 258.8 / 230.1 ps
   * - clock skew, SS / TT / FF
     - at most 80 ps
     - 71.2 / 58.8 / 54.4 ps
     - 71.6 / 59.4 / 55.1 ps
   * - port registers from the mean, SS
     - at most 47.2 ps
     - 21.3 ps
     - 21.7 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 24.5 ps (30.9 ps with the RAMs)
     - 24.2 ps (30.9 ps with the RAMs)
   * - signal slew at SS
     - at most 320 ps
     - 316.3 ps
     - 310.4 ps (``u_bank1.queue_desc[152]_reg/D``)
   * - static IR drop, VDD / VSS
     - at most 3%
     - 1.97% / 1.90%
     - 1.97% / 1.90%, both at reorder-buffer RAM 1 (46.4, 107.7 um)
   * - power on the workload at TT
     -
     - 106.9 mW
     - 106.9 mW
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 (76 of 378 windows), pass
     - 0 (76 of 378 windows in the run), pass; further draws below
   * - clock trunk on M6/M7
     - 100%
     - 100.00% of 2,186.6 um on 24 nets
     - 100.00% of 2,184.6 um on 24 nets
   * - shapes on reserved tracks, padding violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``scan_en`` tester lead time, SS
     - at most 2,500 ps
     - 1,989.7 ps
     - 1,969.9 ps (latest arrival 2,172.5 ps at
       ``u_join3.port_desc[126]_reg/SE``)
   * - ``scan_en`` steady after an edge, SS
     - at most 500 ps
     - 279.5 ps
     - 279.5 ps
   * - SLVT share
     - at most 35%
     - 17.0% of 70,483 cells
     - 17.0% of 70,550 cells
   * - cells, logic (buffers and ties aside)
     - about 50,000, at most 100,000
     - 49,895
     - 49,895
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
     - 100% / 100% (30 of 30, 20 of 20)
     - 100% / 95% (30 of 30, 19 of 20)
   * - die area
     - at most 35,600 um2
     - 35,580 um2
     - 35,580 um2

Against the second run (846dc06, ``runs/signoff_second.rst``), setup has
moved from +30.6 ps to +15.1 ps, by more than 10 ps; the closing record
gives what we know of its cause, the bank writers' port path whose budget
counts from the register mean. The signal slew moved from 283.5 ps to
310.4 ps, by 26.9 ps, on a D pin of the same bank writer 1 queue register
(``queue_desc[138]`` then, ``queue_desc[152]`` now). Against the closing
run, every figure moved by less than 10 ps. Setup rose by 3.1 ps and slew
fell by 5.9 ps; this routed database grows from a different clock-stage
database (Y of ``runs/route_eco_hold.rst``, which the one-thread place and
clock stages give) than the closing run's (X), and we have not split the
change further. The
ECO's 70 hold buffers left setup unchanged on the flow's extraction
(+19.6 ps before and after).

The control mutants read 95% here and 100% in the closing run. At a
release the sign-off command counts the design's own bench alone, and
mutant 109 (a crossbar clock-gate enable stuck at 1) changes no port; the
second bench, which catches it, does not count (``runs/bench_mutants.rst``).

Views
-----

``make views`` in the run wrote the GDS, the LEF abstract, Liberty at SS,
TT and FF, the netlist, the SPEF, the SDC of each mode and the pin order
(``build/par/views/``). The seven committed text views under ``views/``
were equal byte for byte to the rebuilt ones (the ``rebuilt`` check, and
``cmp`` on each file). ``make model-check`` in the run passed at SS and FF:
every model figure lies within 0.1 ps of flat timing with the derates
(3 ps or 1% allowed). The figures of the views, the hold each input needs
and the model table are in ``doc/integration.rst``, taken from this run.
After the run, ``make model-check MODEL_CHECK_FF_LIB=build/par/views/par_ss.lib
MODEL_CHECK_CORNERS=FF`` on its build failed with 13 of 15 lines over, as it
should with the slow model in place of the fast one.

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - clock to output at 11.52 fF (ps)
     - 395.7 to 531.8
     - 303.0 to 401.9
     - 254.3 to 331.5
   * - largest setup arc (ps)
     - 130.9
     - 77.4
     - 54.1
   * - largest hold arc (ps)
     - 224.1
     - 176.0
     - 160.4

Further DRC draws
-----------------

The drc check of the run draws 76 of the die's 378 windows. On the
release database we ran it again with further draws, each with its own
folder, four at a time at ``-j 3`` while the documents were written::

    signoff run signoff/par.toml --only drc --seed N -j 3 --out <folder>

.. list-table::
   :header-rows: 1

   * - draws
     - windows each
     - violations
     - markers of stock-block rules, not judged
     - run time each
   * - default (in the run)
     - 76
     - 0
     - 32,143
     - 714 s at ``-j 8``
   * - ``--seed`` 2 to 36
     - 76
     - 0 in every draw
     - 30,511 to 34,033
     - 718 to 932 s at ``-j 3``

We told the windows apart by the extent of the cell shapes in each
window's clipped GDS, and again by the cell of the die's 21 by 18 grid that
the window's metal falls in; both counts agree (the counting script is not
part of the project). The 36 draws together checked 314 distinct windows of
the 378, with no violation. The draw is not uniform: windows that lie
mostly over the RAMs, which are black boxes with only their pins and the
block's straps, came up less often than the rest, and 46 of the 64 windows
not yet checked lie at least partly over a RAM (37 of them at least
half).

What failed or went unchecked
-----------------------------

Nothing failed. Left unchecked or resting on estimates:

- DRC has checked 314 of the die's 378 windows on the release database
  (above); the other 64 have not been checked, 46 of them at least
  partly over a RAM. The RAMs have no layout, so DRC inside their outlines checks only
  what the block draws there.
- LVS: the kit has no LVS deck, so the ``lvs`` check traced the GDS's
  metal and vias to the cells' pins and extracted no device. The RAMs are
  black boxes taken as their LEF pins.
- Antenna: the kit has no antenna rules, so the check does not apply.
- Every timing figure that involves the RAMs rests on their typical-only
  Liberty with a 10% derate, and IR drop on the specification's RAM power:
  these are estimates.
- The timing models equal flat timing at the block's port load of 10 fF;
  away from it their output tables keep ``write_timing_model``'s slope,
  which no check of ours compares with flat timing.
- Hold at FF has 0.6 ps above the 5 ps goal, and the signal slew at SS
  9.6 ps below its limit.
- Mutant 109 survives the design's own bench (above).
