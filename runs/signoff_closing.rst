Closing sign-off run
====================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
4b42f5d, with ``build/`` empty and the clone placed so that the sign-off
command found the locked limits. Since the second run (846dc06) the commit
had the locked outline goal, mirrored trunk buffers in the clock stage,
grid stacks at the ends of the reorder-buffer RAM straps, the hold target
in the timing ECO, the second bench with the clock gate check, and two new
project steps (``scan-en-timing`` and ``route-images``). The run took
about 2 h 50 min on the build machine, while trials and two DRC draws ran
beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - note
   * - floorplan to placement
     - 213 s
     - floorplan 10 s, grid 88 s, global placement 41 s, placement 74 s
   * - clock tree
     - 354 s
     - 10 of 23 trunk buffers mirrored
   * - global route and repair
     - 332 s
     - no overflow, setup -6.6 ps and hold +9.4 ps on the router's parasitics
   * - detailed route
     - 2,377 s at 8 threads
     - 13,103, 1,159, 546, 8, 2, 2, 0 violations by iteration
   * - timing ECO
     - 2,236 s at 8 threads
     - as routed: setup +16.7 ps, hold +2.1 ps (+1.1 ps in shift mode);
       the 5 ps target's 37 cells routed with 0 violations but the check
       after the route found nets without a complete wire, so the stage ran
       again and changed nothing (the "418" in its message is the script's
       line, not a count; see ``runs/route_eco_hold.rst``)
   * - final stage
     - 211 s
     -
   * - ``signoff run``
     - about 48 min
     - DRC (2,290 s) and the clock audit (2,667 s) are the long checks
   * - own checks and views
     - about 20 min
     -

The sign-off command's summary:

.. code-block:: text

   N/A   rebuilt  frozen  antenna  levels  faults  record
   PASS  lock  placement  size  design  structure  grid  equiv  crossings  parasitics
         electrical  corners  slack  coverage  lvs  bench  rtl  macros  power  routing
         ir  gatesim  drc  mutants  exceptions  clocks  constrained  sdc  goals
   SIGNOFF PASS par: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The target's own summary:

.. code-block:: text

   pass  layout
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
   pass  views
   signoff: 12 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 846dc06
     - 4b42f5d
   * - setup slack, SS, both modes
     - at least 0
     - +30.6 ps
     - +12.0 ps (``ras3_ready`` to ``u_bank3.ras_desc[96]_reg``)
   * - hold slack, FF, both modes
     - at least 0 (5 ps kept for the chip)
     - +3.9 ps
     - **+2.5 ps** (``u_xbar.out_src[0]_reg`` to ``u_rob0`` RAM
       ``waddr_in[5]``)
   * - clock insertion, SS / TT / FF
     - at most 350 ps
     - 322.7 / 262.3 / 233.6 ps
     - 320.1 / 258.7 / 229.9 ps
   * - clock skew, SS / TT / FF
     - at most 80 ps
     - 76.2 / 64.7 / 60.5 ps
     - 71.2 / 58.8 / 54.4 ps
   * - port registers from the mean, SS
     - at most 47.2 ps
     - 24.6 ps
     - 21.3 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 24.3 ps (31.0 ps with the RAMs)
     - 24.5 ps (30.9 ps with the RAMs)
   * - signal slew at SS
     - at most 320 ps
     - 283.5 ps
     - 316.3 ps (``u_bank1.queue_desc[136]_reg/D``)
   * - static IR drop, VDD / VSS
     - at most 3%
     - 2.99% / 1.90%
     - 1.97% / 1.90%, both worst at reorder-buffer RAM 1
       (46.4, 107.7 and 107.3 um)
   * - power on the workload at TT
     -
     - 106.9 mW
     - 106.9 mW
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 (76 of 378 windows), pass
     - 0 (76 of 378 windows), pass
   * - clock trunk on M6/M7
     - 100%
     - 99.98% of 2,205.9 um
     - 100.00% of 2,186.6 um on 24 nets
   * - shapes on reserved tracks, padding violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``scan_en`` tester lead time, SS
     - at most 2,500 ps
     - not measured
     - 1,989.7 ps (latest arrival 2,192.8 ps at
       ``u_join3.port_desc[126]_reg/SE``)
   * - ``scan_en`` steady after an edge, SS
     - at most 500 ps
     - not measured
     - 279.5 ps
   * - SLVT share
     - at most 35%
     - 17.0% of 70,334 cells
     - 17.0% of 70,483 cells
   * - utilization at start
     - 48%
     - 48.0%
     - 48.0%, aspect 1.200
   * - scan chains
     - 32, within 5%
     - 32 of 538 or 539 flops, all shift
     - 32 of 538 or 539 flops, all shift
   * - mutants, all / control
     - 85% / 70%
     - 100% / 95%
     - 100% / 100% (30 of 30, 20 of 20)
   * - die area
     - at most 35,600 um2
     -
     - 35,580 um2

The run rewrote ``runs/signoff.csv``.

Causes of the changes
---------------------

- The trunk stays on M6 and M7 now that every trunk buffer faces its driver.
- The drop at reorder-buffer RAM 3 fell from 2.99% to 1.97% with the new
  stacks. The worst point moved to RAM 1, whose stacks were already
  complete, and the grid passed DRC and the grid check.
- Setup fell by 18.6 ps and the worst signal slew rose by 32.8 ps, both in
  the bank writers. The worst setup path is still the ``ras3_ready`` port
  path to the bank 3 descriptor register, whose budget counts from the
  register mean of the tree. The slew is on a D pin of bank writer 1's
  queue register, the same register as the second run's worst
  (``queue_desc[138]``, 283.5 ps). We have not yet split how much of either
  comes from the new stacks (M6 and M7 pads over the RAM straps), how much
  from the mirrored trunk buffers, and how much is ordinary variation from
  one placement to the next.
- Skew fell by 5 ps. The clock report names the sinks at both ends. At SS
  the latest 302 sinks within 5 ps of the latest come from 11 groups, and
  the earliest 36 from 4, so no single tap leg, RAM pin or gate group sets
  the spread, and the tree was left as designed.

What failed and what follows
----------------------------

- Hold at FF is +2.5 ps against the 5 ps that the block keeps for flat
  timing at the chip. The ECO's first attempt added 35 BUFx2, one BUFx4f
  and one BUFx6f, and the router finished with 0 violations, but nets were
  left without a complete wire. (This record first read the error's "418"
  as a count of nets; it is the line of the script that raised it.) The
  cause and the fix are in ``runs/route_eco_hold.rst``.
- The signal slew at SS has 3.7 ps left against its limit.
- ``scan_en`` reaches its last SE pin 2.2 ns after the pin at SS, through a
  long chain of repeaters. It is within the tester's budget, but the tree is
  slow for a net of 17,415 pins.

Not covered by this run:

- The DRC deck ran on 76 of the die's 378 windows, the tool's default draw.
  Two further draws on this database are recorded below; 213 windows have
  still not been checked.
- Every figure that involves the RAMs rests on their typical-only Liberty
  with a 10% derate, and on the specification's RAM power for IR drop.

Further DRC draws
-----------------

On the closing database we ran the drc check twice more, each with its own
draw and folder::

    signoff run signoff/par.toml --only drc --seed 2 -j 4 --out <folder>
    signoff run signoff/par.toml --only drc --seed 3 -j 4 --out <folder>

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers of stock-block rules, not judged
     - run time
   * - default (in the run)
     - 76
     - 0
     - 32,136
     - 2,290 s
   * - ``--seed 2``
     - 76
     - 0
     - 33,546
     - 1,954 s
   * - ``--seed 3``
     - 76
     - 0
     - 32,434
     - 1,917 s

We told the windows apart by the extent of their clipped layout, read from
each window's GDS. The three draws overlap, and together they checked 165
distinct windows of the die's 378, with no violation.
