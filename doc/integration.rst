Compiegne-PAR integration notes
===============================

``par`` is one flat hard block with one clock entry, one reset and one pair
of supplies. These notes list what the chip must provide around it and what
the block delivers. Ports and behaviour are specified in Compiegne-PAR
interface, sizes and budgets in Compiegne-PAR design.

What the neighbours must do
---------------------------

- Mesh-shader units. Each link deals batches in rotation, batch ``n`` on
  link ``n mod 4`` from batch 0 after reset, and ends every turn with a flit
  carrying ``eob`` (EMPTY when it has no work). STATE changes only the link
  that carries it, so every link sends a draw's STATE before its own first
  primitive of that draw.
- Vertex redistribution crossbar. It sends each raster's primitive
  descriptors in that raster's API order, one for every record the raster
  will receive. Pairing is by position.
- Rasters. A raster frees its slots in the order it received them, and only
  slots that it holds. It may read a slot from the cycle after taking its
  descriptor until it frees it.
- Reset. ``rst_n`` is the front end's shared reset. The neighbours are reset
  with the block and hold ``rst_n`` low for at least eight cycles.

Clock and modes
---------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock on ``gclk``
     - ``scan_en``
   * - ``func``
     - ``gclk``, 943 ps
     - 0
   * - ``shift``
     - ``scan_clk``, 5.0 ns
     - 1, held by the tester

The clock enters on the south edge within 10 um of the southwest corner,
from the chip's spine. The clock controller switches ``gclk`` between the
two clocks, so they never run together.

Scan enable
-----------

Functional mode holds ``scan_en`` at 0 by case analysis. Shift mode leaves
it free, so that the registers and RAM pins behind the clock gates are
timed, and bounds it as a static input: at most 2,500 ps from the pin to
every SE pin, with no hold check. The block's own timing does not check
the tester's side of these paths, so the tester must keep ``scan_en``
steady for a while on either side of a ``scan_clk`` edge. ``make scan-en-timing``
measures it on the routed database at SS and FF, from the ``scan_en`` edge
at the input of a ``BUFx4_ASAP7_75t_L`` driver and from the ``scan_clk``
edge at ``gclk``, with the block's derates. The budgets are half a shift
period before the edge and 500 ps after it. The figures below come from the
final database of the release 1.4 fourth development build (commit
a716d74).

.. list-table::
   :header-rows: 1

   * - figure
     - budget (ps)
     - SS (ps)
     - FF (ps)
   * - latest arrival at an SE pin (``u_bank3.command_data[8]_reg``)
     -
     - 493.8
     - 379.2
   * - earliest arrival at an SE pin
     -
     - 291.7
     - 189.1
   * - latest arrival at a clock gate
     -
     - 458.4
     - 349.7
   * - ``scan_en`` steady before the next ``scan_clk`` edge
     - 2,500
     - 338.6
     - 257.2
   * - ``scan_en`` steady after a ``scan_clk`` edge
     - 500
     - 52.7
     - 51.8
   * - slack of the 2,500 ps bound in the shift SDC
     - 0
     - 1,932.8
     - 2,078.0

The figures cover the 21,221 SE pins of 21,006 scan flops and 215 clock
gates. The lead time is set at ``u_bank1.u_write_icg.u_cell``
(arrival 458.4 ps plus setup 46.8 ps less its clock at 166.7 ps, at SS),
and the hold figure at ``u_input3.entry_record[907]_reg``, whose clock
arrives 344.2 ps after the ``scan_clk`` edge while ``scan_en`` reaches it
in 297.1 ps. That is why the second figure is a requirement on the tester and
not a port budget.

Clock insertion and port hold
-----------------------------

The clock tree path of the timing models gives the insertion from ``gclk``
to the registers on the rising edge, with the block's derate on the tree
(x0.95 on the earliest, x1.05 on the latest). The block's own clock report
covers 21,020 clock pins (21,008 registers and 12 RAM pins) with 5% OCV
below the branch. Each input must stay steady after the ``gclk`` edge at
the pin for the largest hold arc of its interface, which includes the
derates. The clock figures come from the clock reports of the final
database of the release 1.4 fourth development build (commit a716d74).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - limit
     - SS
     - TT
     - FF
   * - latest clock arrival (``u_bank3.write_record[97]_reg``)
     - 350
     - 389.3
     - 322.1
     - 289.2
   * - skew, with OCV below the branch
     - 80
     - 129.1
     - 115.5
     - 110.6
   * - latency spread, nominal
     -
     - 90.7
     - 85.0
     - 83.6
   * - mean register latency
     -
     - 291.8
     - 233.4
     - 203.5
   * - largest distance of a port register from the mean (2,068 registers)
     - 47.2
     - 31.5
     - 31.9
     - 33.0

Insertion at SS and skew at every corner are over their limits. The
latest registers sit below ``u_bank3.u_write_icg.u_cell_copy_1`` on tap
3_1, and the earliest below ``u_join3.u_port_icg.u_cell``
(``u_join3.port_desc[105]_reg``).

The insertion range and hold figures of each interface below come from
the views of the first development build (RTL at commit 3895525), and were
not read again from the later builds' views.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, min to max (ps)
     - ``geo`` hold (ps)
     - ``vtx`` hold (ps)
     - ``ras`` hold (ps)
     - ``attr`` hold (ps)
     - ``scan_in`` hold (ps)
   * - SS
     - 232.6 to 329.6
     - 217.8
     - 229.2
     - 236.8
     - 219.3
     - 216.9
   * - TT
     - 186.9 to 269.3
     - 183.7
     - 186.9
     - 190.3
     - 184.5
     - 182.3
   * - FF
     - 164.3 to 240.0
     - 168.6
     - 170.4
     - 171.5
     - 168.2
     - 164.9

Memories
--------

The kit's RAMs carry only a typical Liberty view and no layout. We use that
view at every corner with a 10% derate on cell delays (late 1.10, early
0.90), so every figure that rests on the RAMs is an estimate. Their pins
are all on one edge, on M4. Positions are the lower-left corners of the
placed outlines in the final database of the release 1.4 development
build.

.. list-table::
   :header-rows: 1

   * - instance
     - RAM
     - size (um)
     - position (um)
     - orientation, pin edge
     - clock to output, setup (ps, every corner)
     - power for IR (mW)
   * - ``u_rob0.u_ram.u_macro``
     - ``fakeregfile_128x64``, 128 x 64
     - 8.36 x 33.60
     - 42.174, 129.600
     - R0, west
     - 218 (196 to 240 derated), 50
     - 4
   * - ``u_rob1.u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 42.174, 90.720
     - R0, west
     - as above
     - 4
   * - ``u_rob2.u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 42.174, 49.680
     - R0, west
     - as above
     - 4
   * - ``u_rob3.u_ram.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 42.174, 8.640
     - R0, west
     - as above
     - 4
   * - ``u_bank0.u_ram.u_macro``
     - ``fakeram_256x128``, 256 x 128
     - 16.72 x 84.00
     - 81.162, 17.280
     - MY, east
     - 218 (196 to 240 derated), 50
     - 6
   * - ``u_bank1.u_ram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 115.884, 17.280
     - R0, west
     - as above
     - 6
   * - ``u_bank2.u_ram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 136.620, 17.280
     - MY, east
     - as above
     - 6
   * - ``u_bank3.u_ram.u_macro``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 171.342, 17.280
     - R0, west
     - as above
     - 6

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps, 1.6 um wide at a
pitch of 10.752 um, where the chip's grid lands. The block's static drop
was computed with every M9 pin shape as an ideal source (19 a rail), the
workload's activity at TT and the RAM power above. On the release 1.4
first development build the sign-off command's ir check reads 1.95% (13.7 mV) on
VDD and 1.89% (13.2 mV) on VSS, both worst at reorder-buffer RAM 1
(``u_rob1``, near x = 46.4 um, y = 107.7 um). Power at the workload is
109.3 mW at TT. The chip's own drop to the pins adds to these,
so the chip may lose only the rest of the 3% allowed on each rail, about
1.0 point, before the M9 pins.

Routing over the block
----------------------

Signals use M2 to M7, and supplies M1, M2, M5, M8 and M9. One track in four
on M6 and M7 is reserved for the chip's feeds to the raster engines and
holds no shape of the block, supply included, so the block must be placed
on a 0.256 um grid. Over the block the chip may route on those corridors
and on M9 between the supply pins. The abstract below gives the corridors'
positions.

Spare cells
-----------

The base layers carry 64 clusters of spare cells, so that
a logic fix after tape-out can be made in metal alone. Every cluster holds
19 LVT cells and a tie cell in three rows, about 3.9 um by 0.81 um:

.. list-table::
   :header-rows: 1

   * - cells
     - names in cluster ``NN``
   * - 2 INVx2, 1 BUFx2, 1 BUFx6f
     - ``spare_NN_inv_0``, ``_inv_1``, ``_buf_0``, ``_bufstrong_0``
   * - 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2
     - ``_nand2_0``, ``_nand2_1``, ``_nor2_0``, ``_nor2_1``, ``_and2_0``, ``_or2_0``
   * - XOR2x1, XNOR2x1
     - ``_xor2_0``, ``_xnor2_0``
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1
     - ``_aoi21_0``, ``_oai21_0``, ``_aoi22_0``, ``_oai22_0``, ``_ao22_0``
   * - 2 DFFHQNx1
     - ``_dff_0``, ``_dff_1``
   * - TIELOx1 and its net
     - ``spare_NN_tie``, net ``spare_NN_zero``

Forty-eight clusters sit on a grid of 8 by 6 over the core and sixteen
beside the control registers of the input units, reorder buffers, join
units and bank writers. The distance from a row site to the nearest cluster centre has not been
measured on the release 1.4 layout. The spare check of the final database
finds all 1,280 planned spare and tie cells, with no fault. ``views/par.spares`` lists each
cluster's centre and planned site in um from the die origin. It is written
by the global-placement stage.

Every input of a spare, the flops' D and CLK included, is on its
cluster's tie net, and every output is open. The flops are on no scan
chain and outside the clock tree. The spares are fixed cells and appear in
the final netlist and in the GDS. Their leakage is in the power and IR
figures, and they are not in the synthesised netlist or its cell count.

A metal-only fix starts from the signed-off final database and a changed
netlist. ``flow/par/eco_metal.tcl`` maps each new gate onto the nearest
free spare of the same master, moves its inputs from the tie net to the
fix's nets, joins a new flop's clock pin to a nearby leaf net of the tree,
and routes the changed nets again with the rest of the wiring kept. Base
layers, pins and outline stay as they are. A trial of the stage is
recorded in ``runs/eco_trial.rst``.

Hand-off views
--------------

``make views`` writes the views of the final routed database into
``build/par/views/``. The text views (LEF, pin order, Liberty and SDC) are
also committed under ``views/``, and ``make signoff`` builds the views
before the sign-off run, whose ``rebuilt`` check holds the committed copies
to the new build. The GDS, netlist and SPEF are copies of the final
stage's files. ``flow/scripts/views.tcl`` writes the others, each in an
OpenROAD session of its own, and the target fails on a tool error, an error
line in a log, or a missing or empty view.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - use at the top
   * - layout
     - ``par.gds``
     - all
     - merged into the chip's GDS (the RAM cells are empty)
   * - abstract
     - ``par.lef``
     - all
     - placement and routing
   * - pin order
     - ``par.pins``
     - all
     - pin and channel planning
   * - spare list
     - ``par.spares``
     - all
     - clusters for a metal-only fix
   * - timing model
     - ``par_ss.lib``
     - SS
     - setup
   * - timing model
     - ``par_tt.lib``
     - TT
     - typical timing and power estimates
   * - timing model
     - ``par_ff.lib``
     - FF
     - hold
   * - netlist
     - ``par.v``
     - all
     - flat timing, equivalence and simulation
   * - parasitics
     - ``par.spef``
     - all
     - flat timing with ``par.v``
   * - constraints
     - ``par_func.sdc``, ``par_shift.sdc``
     - SS
     - the block's own timing in each mode

The abstract is the size of the die. Signal pins lie on the die edge, on M4
along the west and east edges and on M5 along the north and south edges.
``VDD`` and ``VSS`` are pins on the block's M9 straps, and M9 has no other
obstruction, so the top straps onto them directly. M1 to M5 and M8 are
obstructed over the whole block. On M6 and M7 the obstructions leave a
0.096 um corridor along every reserved track for the chip's feeds, centred
at 0.208 um plus a multiple of 0.256 um from the block's lower-left corner
(in y on M6, in x on M7). The abstract is written only when the rule figures
find no shape on those tracks.

``par.pins`` gives one signal pin a line: edge, position along it, name,
layer and centre in um. The west and east edges are listed from north to
south, the north and south edges from west to east.

Each timing model is written with only its own corner's libraries loaded.
With several corners loaded, the fast model takes the slow corner's clock to
output and hides hold misses at the top. The models come from the functional
constraints without ``set_driving_cell``, because ``write_timing_model``
would add the driver's delay to every arc, that of ``gclk`` included, and the
top drives each port with its own cell. Every input has setup and hold arcs
to ``gclk`` and every output a clock-to-output arc from it. The arcs include
the block's clock insertion, which the models also give on ``gclk`` as the
minimum and maximum clock tree path.

``write_timing_model`` leaves out the block's derates (5% on every cell and
wire, 10% on the RAMs), so ``flow/scripts/views.tcl`` adds them to each arc
after writing it. A second session at the same corner reads each port's
worst slack (inputs) or arrival (outputs) with the derates and without them,
and each setup and hold table takes the difference at its port, for rise and
fall. Each output table is shifted so that at the block's own port load
(10 fF plus the model's pin capacitance) it gives the port's arrival with
the derates; the rest of the table keeps the slope that
``write_timing_model`` gave it. That shift also covers a delay that
``write_timing_model`` misses on a long port wire that feeds gates inside
the block as well: ``vtx2_ready`` is driven from a buffer 67 um from its pin,
and on the closing database of commit 4b42f5d the model as written came out
11.3 ps short of flat timing without derates at FF. The clock
tree paths scale by the derate of the tree (x1.05 for the maximum, x0.95
for the minimum). The model as ``write_timing_model`` wrote it stays in the
build (``build/par/views/work/par_CORNER_underated.lib``).
``scan_en`` has no arc, since functional mode holds it at 0, and ``rst_n``
has no hold arc, since its hold check is false. ``VDD`` and ``VSS`` appear as
inputs without arcs.

The SDC files are the constraints of each mode as read on the final layout
at SS. Every port delay there names the register clock pin that stands for
the mean clock arrival, so the files need only the block's netlist. The
netlist has no physical-only cells. The kit has one set of extraction rules,
so one SPEF serves every corner.

The views of the release 1.4 first development build (RTL at commit
3895525) give
the figures below, with each output loaded by 11.52 fF (the table point next
to the block's own 10 fF) and the larger of its rise and fall, and the clock
tree path on the rising edge. All include the block's derates. The 1,200
outputs and 887 inputs include the scan ports. The models also list
``VDD`` and ``VSS`` as inputs.

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output (ps)
     - clock tree path, min and max (ps)
     - largest setup arc (ps)
     - largest hold arc (ps)
   * - SS
     - 406.7 to 548.7
     - 232.6 to 329.6
     - 127.8
     - 236.8
   * - TT
     - 309.5 to 417.3
     - 186.9 to 269.3
     - 69.1
     - 190.3
   * - FF
     - 258.6 to 345.5
     - 164.3 to 240.0
     - 48.6
     - 171.5

The largest setup arc at SS is that of ``ras3_ready``, whose path to the
bank 3 descriptor register sets the worst setup slack of the block's own
port paths.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-check`` times the final netlist with its SPEF flat, under the
same port conditions as the models (functional constraints without
``set_driving_cell``, 10 fF on every output), and sets the worst setup, hold
and clock-to-output figure of each interface beside the model's, at SS and
FF, one session a corner. It judges the models against flat timing with the
block's derates, as sign-off and the chip's flat timing see the block, to
3 ps or 1% of the figure, and also lists the flat figure with the derates
set aside, which is what ``write_timing_model`` alone gives. Given the SS
model in place of the FF one (the two FF sessions of ``make model-check
MODEL_CHECK_FF_LIB=build/par/views/par_ss.lib MODEL_CHECK_CORNERS=FF``, run
on the record run's build), it failed at FF with 14 of 15 lines over. The
figures below come from the release 1.1 record run (``make signoff
SIGNOFF_FLAGS=--record`` at commit 9814b39, ``runs/release_1.1.rst``).
The comparison has not been measured on the release 1.4 layout.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup, model / flat (ps)
     - hold, model / flat (ps)
     - clock to output, model / flat (ps)
     - flat without derates: setup / hold / clock to output (ps)
   * - ``geo``
     - SS
     - -70.6 / -70.6
     - 213.8 / 213.8
     - 444.1 / 444.1
     - -92.9 / 196.4 / 423.0
   * - ``vtx``
     - SS
     - -86.2 / -86.2
     - 217.3 / 217.3
     - 480.9 / 480.9
     - -106.9 / 200.6 / 458.0
   * - ``ras``
     - SS
     - 106.8 / 106.8
     - 240.1 / 240.1
     - 541.8 / 541.8
     - 77.4 / 223.6 / 516.0
   * - ``attr``
     - SS
     - -87.4 / -87.4
     - 212.5 / 212.5
     - 509.0 / 509.0
     - -108.0 / 193.4 / 484.7
   * - ``scan``
     - SS
     - -117.7 / -117.7
     - 216.2 / 216.2
     - 508.1 / 508.1
     - -136.4 / 197.8 / 483.9
   * - ``geo``
     - FF
     - -88.9 / -88.9
     - 163.4 / 163.4
     - 294.0 / 294.0
     - -103.4 / 152.0 / 280.0
   * - ``vtx``
     - FF
     - -96.1 / -96.1
     - 163.7 / 163.7
     - 307.4 / 307.4
     - -109.3 / 152.1 / 292.8
   * - ``ras``
     - FF
     - 31.4 / 31.4
     - 168.6 / 168.6
     - 340.3 / 340.3
     - 13.7 / 157.5 / 324.1
   * - ``attr``
     - FF
     - -86.7 / -86.7
     - 163.0 / 163.0
     - 311.7 / 311.7
     - -99.2 / 150.6 / 296.9
   * - ``scan``
     - FF
     - -103.5 / -103.5
     - 162.8 / 162.8
     - 303.0 / 303.0
     - -115.5 / 150.9 / 288.6

Every model figure lies within 0.1 ps of flat timing. That is partly by
construction: the derate offsets and the output shift are read from the
same flat timing at the same port load, so at 10 fF the check confirms
that the offsets reached the right tables, corner and ports; away from
10 fF the output tables keep the slope that ``write_timing_model`` gave
them, which this check does not test. Without the derates the models would
be optimistic by 18.8 to 29.4 ps in setup and 21.1 to 25.8 ps in clock to
output at SS, and by 11.2 to 12.5 ps in hold at FF (last column).

The hold arcs are large because an input port reaches its first register
with little logic while that register's clock arrives 200 to 300 ps after
``gclk``: the top must hold each input that long after its own clock edge
at the port, or balance its tree against the block's insertion. The earlier
figures of the first routed trial database were lower, because its clock
nets had lost part of their parasitics to a net naming fault.

The two SRAMs are the kit's ``fakeregfile_128x64`` (reorder buffers) and
``fakeram_256x128`` (attribute banks). The kit gives them only a typical
Liberty view (218 ps clock to output, 50 ps setup) and no GDS. Every corner's
model therefore uses that typical view for the RAMs, with a 10% derate, so
every timing figure that rests on them is an estimate. IR-drop analysis
counts 4 mW for each ``fakeregfile_128x64`` and 6 mW for each
``fakeram_256x128``, 40 mW for the eight RAMs.

Viewport clamp
--------------

A viewport index at or above the viewport count in force takes the last
viewport in force, the count less one. The error bit is set, and a count of
0 gives index 0. The rule is in Compiegne-PAR interface, Viewport clamp.
The clamp is part of the RTL, so it uses no spare cell, and
the 64 spare clusters remain for a later metal-only fix.

Release 1.3: 1.15 GHz grade
---------------------------

``par_1150`` is a second grade of the block for the faster bin. It is
built from the same RTL and synthesized netlist as the 1.06 GHz block and
drops into the same place in the chip, so its outline, pins and pin order
are release 1.0's: its LEF and pin order are byte-equal to
``views/par.lef`` and ``views/par.pins``. It is a new implementation, so
every mask differs from the 1.06 GHz block's. Its views are in
``views/par_1150/``, and ``make grade-views`` also writes its GDS, netlist
and SPEF into ``build/par_1150/views/``.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - ``par`` (1.06 GHz)
     - ``par_1150`` (1.15 GHz)
   * - gclk
     - 943 ps
     - 869 ps
   * - outside delays (geo, ras, attr requests, scan / vtx / read data)
     - 470 / 360 / 425 ps
     - 433.2 / 331.8 / 391.7 ps, the same shares of the period
   * - timing model
     - ``views/par_*.lib``
     - ``views/par_1150/par_*.lib``, written for 869 ps
   * - power at the bench's workload (RAMs estimated)
     - 109.3 mW
     - 116.8 mW
   * - RAM power for IR
     - 4 and 6 mW
     - 4.4 and 6.6 mW
   * - SLVT share
     - 18.8%
     - 16.9%
   * - spares
     - 64 clusters, the clamp in the RTL
     - all 1,216 spare cells free

What stays: the outline (206.226 x 172.530 um), pins and pin order, the
function and every rule at the ports, the clock entry at the southwest
corner, scan (32 chains, shift at 5.0 ns), the insertion and skew limits
(350 and 80 ps at SS), the hold kept for the chip (5 ps at FF in both
modes), and the spare plan of 64 clusters. The table gives the grade's
figures from its release 1.3 record run (Release 1.3 runs, Sign-off figures
of the record run) and the base's from the release 1.4 first development
build, apart from its SLVT share, which is from the second. Release 1.3's
release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
c8c8ee4) rebuilt the record run's databases and views, gave the same
figures, and signed the grade off. The views in ``views/par_1150/`` come
from the release 1.4 fourth development build at commit a716d74 (Release
1.4: unicast throughput, padding count and shift-mode timing, Fourth
development build). ``make signoff`` on a clean checkout of c7f9348 rebuilt
them equal, with SIGNOFF PASS for both configurations; release 1.4 is not
signed off, since its clock insertion and skew and its start utilization
miss their targets (same record, Sign-off from a clean checkout).
