Metal-only ECO trial
====================

Release 1.1 carries spare clusters in its base layers so that a later fix
can be made in metal alone. This record covers the stage that makes such a
fix, ``flow/par/eco_metal.tcl``, and its first trial with a small
functional change. The stage takes a signed-off final database and a
gate-level change, wires each new gate or flop to the nearest free spare
of its master, and routes only the nets whose pins changed. No cell is
added, removed, resized or moved, and the fill stays as it is.

The change
----------

The trial makes the primitive-ID mismatch bit of each bank writer sticky.
Once one record has failed the check, every later raster descriptor from
that bank carries bit 145 until reset. The RTL patch
(``tests/cases/eco_trial/sticky_mismatch.patch``) adds the register
``mismatch_seen`` to ``par_bank``, on the descriptor queue's clock gate,
whose enable already includes the unit's reset. The change shows at the
``ras`` ports after the first mismatch.

The gate-level change (``tests/cases/eco_trial/sticky_mismatch.eco``) is
the same for each of the four bank writers:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
   * - ``mismatch_inverter``
     - INVx2
     - ``mismatch_n`` from the register output ``write_mismatch``
   * - ``mismatch_seen_reg``
     - DFFHQNx1
     - holds ``mismatch_seen``, QN gives ``mismatch_seen_n``, CLK on the
       leaf net of ``queue_desc[145]_reg``
   * - ``mismatch_seen_next``
     - AOI21x1
     - D of the flop, ``!rst && (mismatch_seen || write_mismatch)`` with
       ``bank_rst[r]``
   * - ``mismatch_flag``
     - NAND2x1
     - ``write_mismatch || mismatch_seen``, moved onto
       ``queue_desc[145]_reg/D``

That is 12 gates and 4 flops in all. The changed RTL is synthesised by
``flow/par/synth.tcl`` in a patched copy of the sources (``make
eco-trial-synth``); it has 53,192 cells against 53,155 and 17,224 flops
against 17,220.

The stage
---------

- A spare is free while every input is on the tie net of a spare cluster
  and its output drives nothing. Spares are found by the prefix
  ``spare_`` and tie nets by their TIELO driver, not by cluster names.
- Each new cell takes the free spare of its master with the least sum of
  distances to the nearest pin of every net it joins. A second pass maps
  every cell again once its partners are placed.
- Inputs that the change names leave the tie net, the output drives a new
  net, and the named sink pins move onto it. The dont_touch flag of a
  spare is lifted for the edit and set again.
- Every net that gained or lost a pin is routed again, tie nets
  included: incremental global route, ``odb::dbWire_destroy``, detailed
  route on eight threads with every guide kept and a fresh session on
  DRT-1231, as in the hold ECO.
- Parasitics are extracted in a session of their own. A changed endpoint
  under 0 ps of setup or 5 ps of hold gets a free spare buffer in front
  of it (BUFx2 for hold, BUFx6f for setup), and the stage starts again
  from the signed-off database, three rounds at most.

``make eco-trial`` builds the trial on ``build/par`` (``ECO_TRIAL_BASE``)
into ``build/eco_trial`` (``ECO_TRIAL_DIR``), then the flow's final stage,
the GDS and the views from the trial's own folder. Nothing under
``build/par`` is written.

Release 1.1 database
--------------------

The trial ran on the final database of the release 1.1 record run
(``make signoff SIGNOFF_FLAGS=--record`` at commit 9814b39,
``runs/release_1.1.rst``), whose flow is the release commit's::

   make eco-trial ECO_TRIAL_BASE=<record build>/par ECO_TRIAL_DIR=<trial folder>

The stage took 815 s at eight threads, and the router went 112, 1 and 0
violations. The final stage, GDS and views followed without routing: the
trial's final database has no trunk jog, the trunk on M6 and M7 is 100.00%
of 2,186.8 um, and there is no shape on a reserved track and no padding
violation.

Spare cells used, by bank (distance from the spare to the farthest of the
nets it joins, at their nearest pin):

.. list-table::
   :header-rows: 1

   * - bank
     - inverter
     - flop
     - AOI21
     - NAND2
   * - 0
     - spare_46_inv_0, 19.4 um
     - spare_46_dff_1, 4.1 um
     - spare_46_aoi21_0, 78.7 um
     - spare_46_nand2_0, 19.6 um
   * - 1
     - spare_31_inv_1, 19.4 um
     - spare_31_dff_0, 8.3 um
     - spare_31_aoi21_0, 69.4 um
     - spare_31_nand2_1, 19.7 um
   * - 2
     - spare_23_inv_1, 11.4 um
     - spare_23_dff_1, 8.8 um
     - spare_23_aoi21_0, 18.3 um
     - spare_23_nand2_1, 11.1 um
   * - 3
     - spare_15_inv_1, 7.3 um
     - spare_15_dff_1, 4.5 um
     - spare_15_aoi21_0, 3.1 um
     - spare_15_nand2_1, 8.9 um

Each bank's change fits in one cluster, the same clusters and spares as on
the first database with spares (below), since the clusters stand on the
same planned sites. The longest distances are to the unit reset:
``bank_rst[0]`` and ``bank_rst[1]`` are buffered nets of seven pins whose
nearest pin lies 70 to 80 um from the cluster, so their new branches are
the longest wires of the change.

The stage rerouted 32 nets, 16 of them new, and the wire on them went
from 207.5 um to 555.0 um:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wire before
     - wire after
   * - ``bank_rst[0..3]``
     - 4
     - 46.7 um
     - 219.6 um
   * - leaf clock nets of the queue registers
     - 4
     - 96.6 um
     - 125.7 um
   * - tie nets of clusters 15, 23, 31 and 46
     - 4
     - 33.9 um
     - 28.5 um
   * - ``write_mismatch``
     - 4
     - 30.2 um
     - 88.1 um
   * - new nets (``mismatch_n``, ``mismatch_seen_n``,
       ``mismatch_seen_next``, ``mismatch_flag``)
     - 16
     - 0
     - 93.1 um

Timing on the flow's extraction, with the constraints read after the
parasitics as in the hold ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, WNS
     - +31.0 ps
     - +31.0 ps
   * - hold at FF, WNS
     - +6.7 ps
     - +6.7 ps
   * - worst changed endpoint, setup
     - +737.8 ps
     - +646.7 ps (``u_bank0.queue_desc[145]_reg/D``)
   * - worst changed endpoint, hold
     - +9.5 ps
     - +11.9 ps (``u_bank2.mismatch_seen_reg/D``)

Every changed endpoint met setup and its 5 ps of hold, so no spare buffer
was needed.

First database with spares
--------------------------

Before the release 1.1 flow was complete, the trial ran on the first final
database with spares (64 clusters, 1,216 spare cells), built from commit
55ce219's scripts, whose final stage read setup +14.6 ps and hold +2.0 ps.
The stage took 851 s at eight threads, and the router ended with 0
violations after its third iteration (79 after the first). It used the
same spares as above, rerouted the same 32 nets (207.5 um of wire before,
554.0 um after), and left setup at +30.0 ps and hold at +2.0 ps on the
flow's extraction. The worst changed endpoints read +645.4 ps of setup and
+13.7 ps of hold.

Development database
--------------------

Before the release 1.1 database existed, the stage was run on a scratch
database: release 1.0's final database with 16 clusters (304 spares) put
into its fill on a 4 by 4 grid, and their tie nets routed (13 minutes, 0
violations). With a quarter of the clusters the spares lay further away
(up to 68.2 um from the nets they join), and cluster 07's one AOI21 went
to bank 2, so bank 3's came from cluster 03, 40 um south. The stage took
940 s at eight threads, rerouted 32 nets (258.5 um of wire before, 910.0
um after), and read setup +21.2 ps before and +21.3 ps after, hold +5.6 ps
before and after. The worst changed endpoints read +514.2 ps of setup and
+14.1 ps of hold. ``make eco-trial`` took 1,352 s there with the final
stage, GDS and views.

The repair round was run once on this database with the routing left out
and a hold target of 200 ps. It wired eight BUFx2 spares in front of the
endpoints and mapped them in a second round; that route was not made.

Sign-off
--------

``make eco-trial-signoff`` runs ``signoff/par_trial.toml`` with ``--only
frozen,equiv,routing,drc,slack``. The check ``rtl`` is left out, since the
trial's RTL is a patched copy and design.json names the committed files.
The configuration has the locked limits, ``files.synth`` set to the
resynthesised netlist, and a ``[frozen]`` table that starts from the
signed-off final database and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``.

On the release 1.1 database (the record run's, above) it passed every
check it ran::

    PASS  equiv        6 of 6 items passed, 75 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  frozen       5 of 5 items passed, 112 s
    PASS  routing      6 of 6 items passed, 406 s
    PASS  drc          3 of 3 items passed, 565 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    figures: wire_length_um=4.531e+05 period_ns=0.943 setup_slack_ns=0.033053 hold_slack_ns=0.006353
    SIGNOFF PARTIAL par_trial (not signed off): 5 passed; not run: lock, design, ...

Sign-off read the trial at setup +33.1 ps and hold +6.35 ps at FF, against
+32.8 and +6.75 ps on the database it started from. The worst hold path is
the same in both, ``vtx3_desc[39]`` to ``u_join3.port_desc[39]_reg/D``,
which the change does not touch. Its input budget counts from the mean
clock arrival of the registers, which now includes the four spare flops on
the queue clocks. That may account for the 0.4 ps, but we did not split it. The run is partial by
design, so its verdict is not a sign-off of the trial. On the development
database (below) the same five checks had also passed, with setup +16.0
ps and hold +5.6 ps.

The frozen check's figures:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 32

Equiv matched the spare flops to the four ``mismatch_seen_reg`` registers
of the resynthesised netlist without any setting. The first configuration
listed the spare cells under ``frozen.except``, and frozen failed on it
(``fail listed: 1 frozen.except names that match no change: spare_*``).
The spares keep their masters and places, so ``base_layers`` sees no
change in them, and the exception was taken out.

Faults
------

``make eco-trial-faults`` damages a copy of the trial's final database in
a folder of its own and passes only when sign-off fails on exactly the
planted item (``flow/scripts/signoff_failures.py`` reads report.json).
Both ran on the release 1.1 trial and passed, sign-off taking 85 s on the
moved cell and 50 s on the wrong connection. They had also passed on the
development trial.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - result
   * - ``u_bank0.queue_desc[145]_reg`` one site east
     - ``--only frozen``
     - FAIL on ``base_layers``: ``2 changes: u_bank0.queue_desc[145]_reg
       (SDFHx1_ASAP7_75t_L gone from 153.792 146.61 MX), ... (new at
       153.846 146.61 MX)``
   * - bank 0's flag gate takes ``mismatch_seen_n`` on both inputs
     - ``--only equiv``
     - FAIL on ``registers``: ``1 of 17236 registers' next states differ
       from the synthesised netlist: u_bank0.queue_desc[145]_reg``

These are make targets rather than ``[[fault]]`` entries of the
configuration: a fault entry copies the project and its build for each
fault and is judged only by a run of the ``faults`` check, while each
target here damages one database and runs one check.

What failed or is open
----------------------

- The trial's final stage on the first database with spares was stopped
  from outside (``Terminated``) at 30% of a detailed route, since the final
  stage then routed trunk jogs again. The final stage now only reports
  trunk jogs, and on the release 1.1 database it routed nothing.
- The trial ran on the record run's database, not on the release run's.
  Both come from the same flow and RTL at fixed thread counts, and the
  release run's ``rebuilt`` check found its views equal to the record
  run's (``runs/release_1.1.rst``).
- Three routes of the development trial were lost: a ``tee`` given a
  braced command stopped the report after routing (make then removed the
  routed database), and two more started again because
  ``flow/lib/flow.tcl`` and the SDC changed under the stage's stamp.
- The repair round has not been routed, and the setup repair puts its
  strong buffer in front of the endpoint only, not at the far end of a
  long net.
- Slew on the changed nets is not checked by the stage, and sign-off's
  ``electrical`` is not in the trial's run.
