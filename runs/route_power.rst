Static drop of the routed block
===============================

The block's supply pins are its M9 straps, where the chip joins its grid,
so sign-off feeds each rail over those pins and the specification's 3% is
the block's own share from the pins down. We ran sign-off's power and drop
checks once on a routed scratch database (stock clock tree, no timing
repair, 60,229 nets), with a configuration that pointed ``[files]`` at it:

.. code-block:: text

   signoff run par_trial.toml --only power,ir
   PASS  power        3 of 3 items passed, 521 s
   PASS  ir           2 of 2 items passed, 1068 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
   figures: power_mw=104.71 ir_drop_pct=2.986 ir_drop_mv=20.90

VSS dropped 1.90%. The worst VDD node is the supply pin of the
reorder-buffer RAM 3 (0.679 V), and the other three RAMs of the column
follow at 0.686 V. The macros count for 74.6 mW of the 104.7 mW, their
Liberty power with the specification's 4 and 6 mW added on top. These
figures rest on typical-only RAM views and are estimates.

The flow's own estimate (``flow/scripts/ir_drop.tcl`` after the final
stage) uses the timer's default activity instead of the workload, at the
typical corner, with M8 and M9 given the extraction rules' resistance
(8.4e-3 and 8.9e-3), since the platform leaves them at zero. On the same
database it gave 137 mW and 2.90% on VDD, with the same hot spot.

For the chip's integration we also fed the rails from a bump array instead
of the pins: a bump every 50 um for each rail, the VSS array 25 um off the
VDD array, each bump a 16 um pad on the straps below it. The flow's
estimate then gave 4.25% on VDD and 3.94% on VSS, with the worst point on
reorder-buffer RAM 0 and a second one along the west edge, 40 um from the
nearest VDD bump. That pitch is our assumption, not the chip's figure.

.. list-table::
   :header-rows: 1

   * - feed
     - power (mW)
     - VDD drop
     - VSS drop
   * - sign-off, M9 pins, workload activity
     - 104.7
     - 2.99%
     - 1.90%
   * - flow, M9 pins, default activity
     - 137
     - 2.90%
     -
   * - flow, 50 um bumps, default activity
     - 137
     - 4.25%
     - 3.94%

The block passes on its pins with 0.01 point to spare, and most of the drop
lies below M8, at the reorder-buffer RAMs, which the plan's budget put at
1.3%. ``signoff/par.toml`` is left without ``[power]`` sources. The grid
over the RAM column is the place to gain margin before the tree and the
hold buffers add their power.
