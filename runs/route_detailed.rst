Detailed route, fill and the routed database
============================================

The detailed-route stage (``flow/par/drt.tcl``, eight threads) and the
final stage (``flow/par/final.tcl``) were first run on copies under
``build/route_trials/``: once on a scratch tree, once on the clock stage's
first database after the global-route stage of Compiegne-PAR global route
and repair. ASAP7 states no antenna rule in its LEFs, and
``check_antennas`` found nothing before or after routing.

Router convergence
------------------

.. list-table::
   :header-rows: 1

   * - run
     - pin access
     - iteration 0
     - markers after iterations 0, 1, 2, 3, 4, 5
     - total
     - peak memory
   * - scratch tree, machine busy
     - 10 min
     - 55 min
     - 15,372, 1,513, 828, 30, 11, 0
     - 2 h 30 min
     - 25.8 GB
   * - first clock-tree database
     - 12 min
     - 15 min
     - 14,049, 1,099, 580, 8, 0
     - 50 min
     - 14.2 GB

Both ended with no marker. The first iteration's markers were mostly on M2
(3,214 rechecks and 3,180 end-of-line keep-outs of 14,049), where every
cell pin is reached. The routed wire came to 453,868 um (M2 85,611, M3
186,287, M4 97,016, M5 47,828, M6 30,344, M7 6,780) and 640,448 vias. The
machine was shared by five to seven other jobs, so the run times vary
threefold.

Fill before routing
-------------------

The kit's decap cells carry M1 shapes of their own, and decap placed after
routing can break spacing to M1 wires. We first placed decap alone before
the router and plain fill after it, which failed at once:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 11 sites (0.59x0.27 um) at (12.53, 2.16) um between hold6852 and hold4896

Decap comes in widths of 4, 6, 10, 14 and 22 sites, so not every gap can be
filled with it alone. The stage now fills every row before the router,
decap where it fits and plain fill (one and two sites) elsewhere, in both
implant flavours, since a gap beside SLVT cells needs SLVT fill
(``DPL-0050 No fillers found for SLVTN`` otherwise). That placed 99,416
fill instances, and the router converged as fast as without them.

Parasitics lost on the clock tree
---------------------------------

After extraction the first database timed at +25.3 ps setup and -5.5 ps
hold, against +6.9 and +4.0 ps at global route. Reading the SPEF back gave
about a thousand warnings of this kind:

.. code-block:: text

   [WARNING STA-1652] par.spef line 274030, pin clock_trunk_tap_0_2:190 not found.
   Found 256 partially unannotated drivers.

The clock stage names each trunk buffer, repeater, leaf driver and delay
cell after its output net (313 nets). SPEF writes an inner node as
``net:index``, and the reader took ``clock_trunk_tap_0_2:190`` for pin
``190`` of the instance ``clock_trunk_tap_0_2``. Those nets were left with
their pin capacitance alone: the trunk net below the centre buffer read
9.2 fF instead of 44.4 fF, and one trunk stage 14.3 ps instead of 44.5 ps.
The global-route stage now gives every net that shares an instance's name
a ``_net`` suffix before routing. With the names changed on the same
routed database and the parasitics extracted again, every driver was
annotated:

.. list-table::
   :header-rows: 1

   * - extraction
     - unannotated drivers
     - setup WNS (ps)
     - hold WNS at FF (ps)
     - hold TNS (ps)
   * - names as the clock stage gives them
     - 256 partly
     - +25.3
     - -5.5
     - -6.0
   * - nets renamed
     - 0
     - +34.1
     - -1.1
     - -2.0

Three hold endpoints remain short by up to 1.1 ps: ``attr0_req_valid`` to
``u_bank0.request_valid_reg``, ``u_xbar.out_valid[0]_reg`` to the write
enable of the reorder-buffer RAM 0, and ``vtx0_desc[49]`` to
``u_join0.port_desc[49]_reg``. The port inputs are timed from the mean
clock arrival, which moves between the router's estimate and extraction.

Trunk on M6 and M7
------------------

The rule figures on the first routed database:

.. code-block:: text

   clock trunk on M6/M7        99.29 % of 2205.8 um on 24 nets (135.4 um of pin access aside)
   shapes on reserved tracks   0 (of 86687 shapes on M7/M6)
   padding violations          0

The 15.7 um off M6 and M7 were short M4 jogs of 0.36 to 0.55 um on
``clock_trunk_node_1_0`` at y = 14.74 um, one at every M5 strap from
x = 132 to 176 um. The trunk ran on M6 inside the width of an M8 strap,
where each M5 strap climbs to M8 through M6 and M7 pads on the kept tracks.
Between two pads one M6 track is free, which suits a default wire but not
the trunk's double spacing, so the router passed under each stack on M4.
The global-route stage now closes M6 under every M8 strap (a region
adjustment of 1.0 on M6 over each M8 strap). The M6 capacity fell from
533,012 to 443,965 and global route still left no overflow.
