Global route and repair on the first clock tree
==============================================

The global-route stage (``flow/par/grt.tcl``) was developed on copies of the
databases under ``build/route_trials/``, first on a scratch tree built with
the stock tree builder on the placed database, then on the clock stage's
first database (``build/par/cts/par.odb`` of 20:25, insertion 333 ps and
skew 65 ps at SS, 68,399 instances). Signals route on M2 to M7 and the
trunk on M6 and M7. M6 and M7 carry one track in four fewer than the kit,
which the router reads from the track grid (its average pitch on both
layers comes out at 0.086 um against the kit's 0.064 um).

Layer adjustments
-----------------

The placement stage derates every layer by 0.25. We compared that with a
graded set (M2 0.45, M3 0.30, M4 and M5 0.25, M6 and M7 0.15) on the scratch
tree. Neither left overflow, so the choice rests on where the demand lands:

.. list-table::
   :header-rows: 1

   * - adjustment
     - overflow
     - M2 demand
     - M2 / M3 / M4 / M5 / M6 / M7 usage
     - wire (um)
     - vias
   * - 0.25 on every layer
     - 0
     - 193,863
     - 27.7 / 32.1 / 17.0 / 10.7 / 10.1 / 0.4 %
     - 553,928
     - 483,689
   * - graded (kept)
     - 0
     - 157,686
     - 31.6 / 33.5 / 20.4 / 12.2 / 10.8 / 0.6 %
     - 553,983
     - 502,124

The graded set moves a fifth of the M2 demand up to M4 and M5 for 4% more
vias and the same wire length. ASAP7 cells have their pins on M1, so every
connection lands on M2 first, and the detailed router spent its first
iteration mostly on M2 in the scratch run (3,229 of 15,372 markers were
M2 rechecks, 2,988 M2 end-of-line keep-outs). The congestion map of the
graded run has its hottest gcells in the join band under the ``vtx`` pins
and along the banks' channels, none over capacity. M7 stays almost empty,
because the vertical demand fits on M3 and M5.

On the real tree the stage gave, before repair:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:01:10
   M2  498905  161163  32.30%  0 / 0 / 0
   M3  914310  314057  34.35%  0 / 0 / 0
   M4  765230  145742  19.05%  0 / 0 / 0
   M5  802326   77734   9.69%  0 / 0 / 0
   M6  533012   55685  10.45%  0 / 0 / 0
   M7  539616   14835   2.75%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 556566 um

M7 now carries the trunk.

Hold repair on global-route parasitics
--------------------------------------

With global-route parasitics, setup held at +7.0 ps but hold fell from
-1.9 ps after the clock stage to -19.5 ps (TNS -3,902 ps at FF). The routed
clock leaves differ from the clock stage's wire estimate. Against the 10 ps
hold margin 6,989 endpoints fell short, 4,829 of them scan inputs (SI), 883
fed from ports, and 1,015 were below zero.

The first version repaired with the global route as the parasitics source.
It sat in the first hold pass for 80 minutes, and a stack trace showed
why: every hold buffer re-routes the changed nets and recounts the
overflow of the whole grid.

.. code-block:: text

   #1 grt::FastRouteCore::getOverflow3D()
   #4 grt::GlobalRouter::updateDirtyRoutes(bool)
   #5 est::EstimateParasitics::updateParasitics()
   #6 rsz::RepairHold::makeHoldDelay(...)

The stage now keeps the global-route parasitics of every net that repair
does not touch, estimates the changed nets from placement, and routes all
of them in one incremental round at the end (``est::set_parasitics_src
placement`` between ``global_route -start_incremental`` and
``-end_incremental``). The stage then takes 6 minutes.

The next run used ``-allow_setup_violations`` for hold repair, as the clock
stage does. It broke setup:

.. code-block:: text

   Startpoint: ras3_ready (input port clocked by gclk)
   Endpoint: u_bank3.ras_desc[94]_reg
     21.4  841.7 v hold4080/Y (BUFx2_ASAP7_75t_L)
     ...       (seven BUFx2 between the pin and u_bank3._2365_, 160 ps)
   -30.6   slack (VIOLATED)

``ras3_ready`` goes both to ``u_bank3.ras_valid_reg``, which needs hold
delay against its late clock, and to the enable of the 160 descriptor
flops. The buffers went on the shared stretch at the pin. Without that
option the resizer keeps hold buffers off paths with no setup slack to
give.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - run time
     - hold buffers
     - WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - area (um2)
   * - before repair
     -
     -
     - +7.0
     - 0
     - -19.5
     - 17,708
   * - repair with the global route as source
     - stopped at 80 min
     - unknown
     -
     -
     -
     -
   * - setup violations allowed
     - 6.5 min
     - 8,072
     - -30.6
     - -1,083
     - +4.0
     -
   * - setup kept (the stage as it stands)
     - 6.2 min
     - 8,072
     - +6.9
     - 0
     - +4.0
     - 18,298

All figures are from the router's parasitics at SS (setup) and FF (hold).
The 8,072 hold buffers add 3.3% of area. Most of the short endpoints were
scan inputs, where a chain steps between flops on different leaves (the
router's parasitics gave 85 ps of hold skew between two registers of bank
writer 2). Hold at FF after extraction is the figure that counts, and it is
in the record of the detailed route.
