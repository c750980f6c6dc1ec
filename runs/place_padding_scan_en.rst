Padding of the scan flops and shift-mode timing behind the clock gates
=====================================================================

Two faults were found in the flow and constraints of release 1.3. Both
were mended and run through placement (``make place``, ``make ci-flow``
and ``make grade-ci-flow`` at 4 threads), with one run of the clock stage
on the base.

Padding rule
------------

The requirements pad every cell with five or more signal pins. The kit
rules counted only pins whose LEF ``USE`` is ``SIGNAL``, so the clock pin
of a scan flop (``CLK``, ``D``, ``SE``, ``SI``, ``QN``) did not count, and
none of the 17,218 scan flops was padded. The rule figure read the same
list, so it could not see the gap. We now count every pin but the supplies,
and the figure finds the padded masters again from each master's pins in
the database rather than from the kit rules. On the layout placed with the
old rule, the new figure fails:

.. code-block:: text

   padding violations          7268 (21261 padded cells)
     u_join0.port_desc\[58\]_reg | input424 gap 0.000 um at y 170.100
     u_bank0.attr_rsp_data\[28\]_reg | load_slew1086 gap 0.000 um at y 20.250
   padded masters that the kit rules leave out:
     SDFHx1_ASAP7_75t_L            17218 cells
   Error: rule_figures.tcl, 381 rule figures: padding violations

The floorplan stage also left the scan flops' padding out of its area,
because it looked at each flop before the scan swap. Counted, it raises the
area at start from 16,302.7 to 16,804.8 um2. Sized from that at 48%, the
die would grow to 209.304 x 175.230 um (36,676 um2), past the 35,600 um2
limit, so the base now takes the frozen outline by coordinates, as the
grade already did, and the grade's own floorplan script was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - ``USE SIGNAL`` pins
     - every pin but supplies
   * - padded masters in the kit
     - 164
     - 182
   * - padded cells placed
     - 4,043
     - 21,261
   * - padding at start (floorplan report)
     - 112.3 um2
     - 614.4 um2
   * - start utilisation (floorplan check, 48% +- 2)
     - 48.0%
     - 49.5%
   * - placed cells, padding and RAMs over the core
     - 49.5%
     - 50.9%
   * - join region estimate before placement
     - 44.3%
     - 46.8%
   * - global placement
     - overflow 0.0996 after 370 iterations
     - the same
   * - legalisation displacement, total, average, largest
     - 13,452.9, 0.2, 19.9 um
     - 14,214.4, 0.2, 19.9 um
   * - legalised wire length
     - 361,999.3 um
     - 362,781.2 um
   * - padding violations, new figure
     - 7,268
     - 0
   * - setup at SS after placement, functional
     - +26.7 ps
     - +26.8 ps

Global placement does not see the padding, so it placed both the same.
Legalisation absorbed the extra sites with 6% more total displacement and
no warning. The grade, on the clamp netlist, reads 615.0 um2 of padding,
49.5% at start and 0 violations among 21,283 padded cells.

The margin to the floorplan check's 50% is 176 um2 of the frozen core.
That is about 450 padded scan flops (0.394 um2 each with padding), or
about 1,100 cells of the netlist's average size. A deeper input queue of a
few thousand cells will therefore take start utilisation past 50% in this
outline.

Shift mode behind the clock gates
---------------------------------

``constraints/par_shift.sdc`` held ``scan_en`` at 1. OpenSTA then passes no
clock edge through the clock gates, so every register, RAM pin and output
behind a gate was untimed in shift mode. The flow's sessions freed
``scan_en`` for themselves, but sign-off and the hand-off read the SDC as
it stood. A new check, ``make mode-endpoints``, reads each committed SDC on
the placed database and fails on any endpoint that functional mode times
and shift mode does not. On the old shift SDC:

.. code-block:: text

   func  endpoints timed       55628 of 55628, 1 by set_max_delay alone (/work/wt-flow/constraints/par_func.sdc)
   shift endpoints timed       28216 of 55628, 1 by set_max_delay alone (/work/wt-flow/build/narrow/par_shift_old.sdc)
   timed in func, not in shift 27412 (registers 26098, clock gates 0, RAMs 776, outputs 538, other 0)
   mode endpoints: FAIL

Leaving ``scan_en`` free with an input delay and only a hold cut failed the
early sign-off run's constrained check:

.. code-block:: text

   fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_en

An input delay with the hold check kept was no better, since 0 ps after the
register mean leaves hold short at SS (``doc/integration.rst``). The shift
SDC now gives ``scan_en`` no input delay and bounds it as a static input:
``set_max_delay -ignore_clock_latency 2500`` (the tester's lead time) and
``set_false_path -hold``. The tester's own figures are still measured by
``make scan-en-timing``, which now takes both exceptions off before it
measures. The flow no longer frees ``scan_en`` when it reads the shift
SDC; placement still frees it for ``repair_design``, because the
functional SDC holds it at 0 and repair leaves a constant net alone.

.. list-table::
   :header-rows: 1

   * - endpoints (of 55,628)
     - functional
     - shift, before
     - shift, after
   * - timed by a clock
     - 55,627
     - 28,215
     - 38,261
   * - bounded by set_max_delay alone
     - 1 (``rst_n``)
     - 1 (``rst_n``)
     - 17,367 (``rst_n``, 17,366 SE pins)
   * - untimed
     - 0
     - 27,412
     - 0

In functional mode the 17,366 SE pins are held constant, and check_setup
counts them with the timed endpoints. The grade, whose shift SDC is the base's, gives the
same counts. ``make mode-endpoints-selftest`` appends the old case analysis
to a copy of the shift SDC and sees the check fail with the same 27,412.

Timing in shift mode, with placement parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - database
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placed, ideal clocks, old SDC
     - +161.5 ps
     - -8.9 ps
     - +182.0 ps
     - -9.3 ps (TNS -75.7)
   * - placed, ideal clocks, new SDC
     - +161.5 ps
     - -8.9 ps
     - +182.0 ps
     - -14.7 ps (TNS -6,255.5)
   * - clock stage, new SDC
     - +164.8 ps
     - +8.7 ps
     - +183.0 ps
     - -5.2 ps (TNS -863.3)

The worst setup in shift mode is the ``rst_n`` bound of 200 ps. The
``scan_en`` bound keeps 470.2 ps at SS after placement, and the worst
``scan_clk`` path 2,053.8 ps. Hold in shift mode now has the same worst
paths and the same total as functional hold (-14.7 ps at ``u_bank3`` RAM write data after
placement, -5.2 ps at ``vtx`` port registers after the tree in this
single-corner session), so the functional hold repair covers it. With the
old SDC those endpoints behind the gates were not seen. On the clock
stage's database, with placement parasitics, the scan enable timing read a
tester lead time of 1,755.1 ps and 309.2 ps after the edge at SS.

The early sign-off run on the placed database passed sdc, constrained,
exceptions and placement (``timed by set_max_delay alone, with no port
budget: rst_n, scan_en``), for the base and for the grade. Its lock check
failed on ``tb/par_tb.sv``, which differs from the locked copy whatever
this change does.

Not checked
-----------

- No stage after the clock tree was run, so neither the ECO's shift-mode
  hold session nor ``make scan-en-timing`` ran on a routed database with
  the new SDC.
- The committed views (``views/*/par_shift.sdc``) were written from the
  old SDC and will differ from the next build. ``make clamp-base-check``
  will not find release 1.1's base, since padding moves cells.
