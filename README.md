# Compiegne-PAR

`par` is the per-primitive attribute and shading-rate router of a mesh-shader
GPU's raster front end. Four mesh-shader links send primitives as 64-bit flits.
Each input unit builds a 128-bit attribute record (combined shading rate,
checked viewport index, attribute lanes), a 4x4 multicast crossbar carries it
to every raster in its destination mask, a reorder buffer per raster restores
API order by batch, a join unit pairs it with the primitive descriptor from the
vertex crossbar, and a bank writer stores it in that raster's 256-slot
attribute bank and offers the raster a 160-bit descriptor. The block is one
flat level on ASAP7 at 1.06 GHz (943 ps): about 50,000 cells and eight SRAMs.

![routed floorplan](runs/route_floorplan.png)

*Routed database of release 1.1, from the record run, `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 9814b39 (run record
`runs/release_1.1.rst`, picture from `make route-images`). The release
run of a49b00e rebuilt the same database. White outlines are the RAMs:
the reorder-buffer column at x = 40 um and the banks in two mirrored pairs
in the south-east. Cells are coloured by unit: input units green,
crossbar orange, reorder buffers cyan, joins magenta, bank writers red.
The clock trunk is yellow, and the spare clusters are blue (alone in
`runs/route_spares.png`). Inserted buffers (hold, tree, repair and port
buffers) are not drawn. All routed layers of the same database are in
`runs/route_layout.png`.*

## Targets and measured results

Every figure comes from the changed block of release 1.2 in its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
e5c3287 (`runs/release_1.2.rst`): `signoff run
signoff/par_viewport_clamp.toml` and the project's own scripts on the
ECO's database. The record run of da7df40 built the same databases and
gave the same figures, but for the control mutants (below). Release 1.1's
figures, from its record run at 9814b39 and release run of a49b00e, are in
`runs/release_1.1.rst`; where they differ, they stand in brackets.
Figures that rest on the RAMs are estimates, since the kit gives the RAMs
only a typical Liberty view (used at every corner with a 10% derate) and
the specification gives their power. Release 1.0's figures are in
`runs/release_1.0.rst`.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, OCV 5%, both modes | 943 ps | +33.3 ps (1.1: +32.8), `ras3_ready` to a bank 3 register (RAM paths are estimates) | `signoff run`, slack |
| hold at SS, TT and FF, both modes | 0 ps | +6.32 ps at FF (1.1: +6.75), `geo2_flit[8]` to an input 2 register | `signoff run`, slack |
| hold kept for flat timing at the chip, FF | 5 ps | +6.32 ps | `signoff run`, goals; `make eco` |
| port budgets from the mean clock arrival | 5% of the period | 24.1 ps of 47.2 ps (FF; 19.0 ps at SS) | `signoff run`, clocks |
| clock insertion, skew at SS | 350 ps, 80 ps | 322.7 ps, 68.5 ps (263.2 / 60.7 at TT, 238.0 / 62.4 at FF) | `make route-clock-report` |
| clock pin slew at TT | 60 ps | 22.2 ps at the registers, 31.2 ps with the RAMs | `signoff run`, clocks; `make route-clock-report` |
| signal slew at SS | 320 ps | 281.8 ps | `signoff run`, electrical |
| throughput, unicast workload | at least 1.9 primitives/cycle | 2.0 primitives/cycle | `signoff run`, bench and goals |
| attribute read latency | 5 cycles, reads before writes | checked cycle by cycle in every bench run | `signoff run`, bench |
| cells (logic, buffers and ties aside) | about 50,000, ceiling 100,000 | 49,930 at `JOIN_DEPTH` 8 in the changed synthesis (1.1: 49,895) | `signoff run`, size |
| spare cells | about 2% of the logic, within about 20 um of every cell | 1,216 spares and 64 ties in 64 clusters, 19.5 um at most; 53 used by the change, 1,163 free | `make spare-check`, `views/par.spares` |
| die area | 35,600 um2 | 35,580 um2 | `signoff run`, goals |
| SLVT share | at most 35% of cells | 16.6% of 71,984 | `make vt-share` |
| utilization at start, aspect | 48%, about 1.2:1 | 48.0%, 1.200 | `make start-utilisation` |
| scan chains | 32, balanced within 5% | 32 chains of 538 or 539 flops, all shift | `make scan-sim` on the final netlist |
| `scan_en` to every SE pin, tester's lead time and hold | 2,500 ps, 500 ps | 2,004.1 ps, 276.6 ps at SS | `make scan-en-timing` |
| no control output unknown after reset | | 16 of 16 checks, on the RTL and on the final netlist | `make xcheck` |
| static IR drop per rail | 3% | 1.97% on VDD, 1.90% on VSS, fed at the M9 pins (estimate: RAM power) | `signoff run`, ir |
| DRC, LVS | no class beyond a stock block's | 0 DRC violations in the run's 76 of 378 windows, and in 292 with 20 further draws on the release database, all 15 windows with a changed shape among them (72 windows unchecked); LVS passes (metal traced to the cells' pins: the kit has no LVS deck) | `signoff run`, drc and lvs |
| clock trunk on M6/M7 | 100% | 100.00% of 2,186.8 um | `make route-figures` |
| wires on reserved tracks | 0 | 0 | `make route-figures` |
| padding violations | 0 | 0 | `make route-figures` |
| pins and outline as release 1.0 | equal | 2,089 LEF pins, outline and 2,087 pin-order rows, 0 differences | `make pins-check` |
| coverage, mutants | 90% lines and branches; 85% / 70% | 100% and 100%; 100% and 95% control, by the design's own bench (mutant 109 survives it; 100% in the record run, which also counts the clock-gate bench) | `signoff run`, coverage and mutants |
| metal-only change on 1.1's base layers | 0 cells added, removed, resized or moved | 0, 0, 0, 0; 102 nets rerouted; base layers, clock tree, pins, outline and V5 to M9 unchanged; masks M1 to M5 and V1 to V4 | `signoff run`, frozen; `make clamp-masks` |
| base equal to release 1.1 | equal | final DEF, netlist and eight views equal | `make clamp-base-check` |

## Release 1.3 (1.15 GHz grade)

Release 1.3 adds `par_1150`, a second grade of the block for the chip's
faster bin: release 1.2's function, with no RTL change, implemented again
at gclk 869 ps (1.15 GHz) in release 1.0's outline, with its pins and pin
order, so that it drops into the same place in the chip. Each interface
keeps its share of the period, so the outside delays are 433.2, 331.8 and
391.7 ps. The plan is in `doc/plan.rst` (Speed grade at 1.15 GHz), and the
what-if timing of release 1.2 at 869 ps that it follows is in
`runs/grade_whatif.rst`: 4 endpoints failed, all from `ras3_ready`, at
-3.9 ps, and every internal class had more than 120 ps.

The grade is built by `make grade-<target>` (`grade-final`,
`grade-views`, `grade-signoff-run` and every project step) in
`build/par_1150/`, from a copy of `flow/` and `constraints/` with the
files of `par_1150/` laid over at the same paths, on the clamp synthesis
(53,181 cells). Its sign-off configuration is `signoff/par_1150.toml`,
including the specification's `signoff/par_1150.limits.toml`, and its
views are in `views/par_1150/`. `make signoff` builds the grade's layout
beside the base's as a second make job (seven routing threads beside
eight), then signs off and checks the base, the grade and the ECO in turn,
and prints all three SIGNOFF lines.

The grade is signed off. The release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of c8c8ee4 with `build/` empty
(`runs/release_1.3.rst`, 3 h 38 min), gave SIGNOFF PASS for all three
configurations with nothing open, and all 55 steps of `make signoff`
passed:

    SIGNOFF PASS par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_1150: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS par_viewport_clamp: 31 passed; not applicable: antenna, levels, faults

It rebuilt the databases of the record run (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 76bf99e) byte for byte, GDS
time stamps and SPEF date lines aside, and gave the same figures but for
the control mutants (95% in a release, which counts the design's own bench
alone; mutant 109 survives it, as in release 1.2). The figures below are
the release run's.

| target | limit | measured, release run of the grade | from |
|---|---|---|---|
| setup at SS, both modes | 869 ps | +17.3 ps, `ras3_ready` to a bank 3 descriptor register (1.2 at 943 ps: +33.3 ps); shift mode +166.4 ps | `signoff run`, slack |
| hold at FF, both modes, kept for the chip | 5 ps | +6.9 ps, at a reorder-buffer RAM address input | `signoff run`, slack and goals |
| port registers from the mean | 5% of the period (43.5 ps) | 20.9 ps (sign-off); 15.7, 16.2, 20.9 ps at SS, TT, FF (clock report) | `signoff run`, clocks; `make grade-route-clock-report` |
| clock insertion at SS | 350 ps | 327.1 ps | `make grade-route-clock-report` |
| clock skew, with OCV below the common branch | 80 ps | 75.9 ps at SS, 63.9 at TT, 60.6 at FF (42.3 ps nominal at SS) | `make grade-route-clock-report` |
| throughput, unicast workload | at least 1.9 primitives/cycle | 2.0 | `signoff run`, bench and goals |
| coverage, mutants | 90% lines and branches; 85% / 70% | 100% and 100%; 100% and 95% control by the design's own bench (mutant 109 survives it, as in release 1.2) | `signoff run`, coverage and mutants |
| die, core | 35,600 um2; 1.0's outline | 35,580 um2; 206.226 x 172.530 um, core 33,963 um2 | `signoff run`, goals |
| pins and pin order as release 1.0 | equal | 2,089 LEF pins, outline and 2,087 pin-order rows, 0 differences | `make grade-pins-check` |
| SLVT share | at most 35% | 16.9% of 72,778 cells (1.2: 16.6%) | `make grade-vt-share` |
| power at the workload (estimate: RAMs) | | 116.8 mW (1.2 at 943 ps: 107.0 mW) | `signoff run`, power |
| static IR drop per rail, RAMs at 4.4 and 6.6 mW | 3% | 2.15% | `signoff run`, ir |
| DRC | no class beyond a stock block's | 0 violations in the run's own draw (76 of 378 windows) and in 20 further draws on the release database (seeds 10 to 29); 296 windows drawn, 82 never drawn, 59 of them at least partly over a RAM (listed in `runs/release_1.3.rst`) | `signoff run`, drc; `make grade-drc-windows` |
| scan chains | 32, within 5% | 32 of 538 or 539 flops, all shift | `make grade-scan-sim` |
| `scan_en` lead time and hold | 2,500 ps, 500 ps | 1,958.8 ps, 281.1 ps at SS | `make grade-scan-en-timing` |
| no control output unknown after reset | | 16 of 16, RTL and final netlist | `make grade-xcheck` |
| timing models against flat timing | | pass at SS and FF | `make grade-model-check` |
| clock trunk on M6/M7, reserved tracks, padding | 100%, 0, 0 | 100.00% of 2,192.3 um, 0, 0 | `make grade-route-figures` |
| utilization at start | 48% | 48.0% | `make grade-start-utilisation` |
| spare cells | the plan of 1.1 | 1,216 spares and 64 ties in 64 clusters, as planned | `make grade-spare-check` |

The grade's first build missed the skew (94.0 ps at SS). Two gated groups
were left 15 ps over the tree's balance target by a whole delay cell, and
one leaf group's last buffers spread by 30 ps once routed. The grade's
clock script (`par_1150/flow/par/cts.tcl`) takes such delay cells out and
balances the last buffers, and its trunk round routes a pin without
access (DRT-1231) again in a session of its own, as the timing ECO does.
The record and release runs' figures come from the build of these files.
The layout picture `runs/release_1.3_layout.png` is from the record run at
76bf99e, whose routed database the release run rebuilt equal.

## Release 1.2

Release 1.2 changes one function of the input units: a viewport index at
or above the viewport count in force now takes the last viewport in
force, the count less one, in place of 0, and still sets the error bit
(`doc/interface.rst`, Viewport clamp in release 1.2). It is a metal-only
ECO, `viewport_clamp`, on release 1.1's base layers. The RTL, constraints
and every script that builds the base are those of release 1.1, so `make`
builds 1.1's database, and `make clamp-base-check` holds it to the 1.1
release run's DEF and netlist sums and to the committed views. The RTL,
model and bench changes are patches in `eco/viewport_clamp/` that make
applies to a copy. The gate-level change (`eco/viewport_clamp/viewport_clamp.eco`)
puts 53 gates on planned spares of seven clusters beside the input units,
at most 17.0 um from the pins that they join, and `flow/par/eco_metal.tcl`
routes the 101 changed nets on M1 to M5. The masks that change are M1 to
M5 and V1 to V4. The changed block is signed off with its own
configuration, `signoff/par_viewport_clamp.toml`, which holds the base
layers, clock tree, ports, pins, pin order, outline and the layers V5 to
M9 to 1.1's final database, with 0 cells added, removed, resized or moved
as goals. Its views are in `views/viewport_clamp/`, and
`doc/integration.rst` gives the chip team the function change, the masks
and the spares left.

Release 1.2 is commit e5c3287, and the changed block is signed off. The
release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
that commit with an empty `build/` (2 h 34 min), built the base, found it
equal to 1.1's, gave `SIGNOFF PASS par: 30 passed`, applied the ECO and
gave `SIGNOFF PASS par_viewport_clamp: 31 passed` with frozen passing and
its four cell figures 0, nothing open (`signoff/pending` is empty;
antenna, levels and faults do not apply), and all 38 of the project's
steps passed (`runs/release_1.2.rst`). Its databases have the MD5 of the
record run's (da7df40, 3 h 1 min), and the committed views equal its
rebuild. Later commits add its records, documents and the DRC window
listing's make target and self-test only. Twenty further DRC draws on
the release database, seeds 10 to 29, all passed, and with the run's own
draw they cover 292 of the 378 windows, every window that holds a changed
shape among them. The changed nets over the layout are in
`runs/release_1.2_changed_nets_inputs.png` (from `make clamp-image` in the
record run; the release run drew the same file).

Open at the release: DRC has not checked 86 of the die's 378 windows on
the release 1.2 database; the kit has no LVS deck, so LVS traced metal to
the cells' pins without device extraction, and no antenna rules; timing
and IR drop that rest on the RAMs are estimates; the gate-level change
was written by hand and rests on the equiv check and the bench on the
final netlist; mutant 109 survives the design's own bench. The known
weaknesses below give the rest.

## Release 1.1

Release 1.1 is commit a49b00e, and the block is signed off. The release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of that
commit with an empty `build/`, ended in `SIGNOFF PASS par: 30 passed` with
nothing open (`signoff/pending` is empty; frozen, antenna, levels and
faults do not apply), and all 17 of the project's steps passed, in 2 h 2
min (`runs/release_1.1.rst`). It rebuilt the record run's databases, its
figures equal `runs/signoff.csv`, and the eight committed views equal its
rebuild. Later commits add its records and documents only.

Release 1.1 adds 64 clusters of spare cells to the base layers (1,216 LVT
spares and 64 ties, `doc/plan.rst`), so that a later logic fix can be
made in metal alone. The function, the RTL, the outline, the pins and pin
order, the scan chains and every limit are release 1.0's, and `make
pins-check` holds the LEF pins, outline and pin order to 1.0's. It also
fixes the signal slew of long bank-writer nets at its cause, by upsizing
weak drivers of long nets before global route (`runs/route_slew.rst`,
310.4 to 281.8 ps at SS), routes clock-trunk jogs off M5 in a stage of
their own before the timing ECO (`runs/route_trunk_stage.rst`), and runs
the ECO in rounds to 6.5 ps of hold at FF.

The metal-only ECO stage (`flow/par/eco_metal.tcl`, `make eco-trial`)
maps a gate-level change onto the nearest free spares of a final database
and routes only the nets whose pins changed. Its trial change, a sticky
mismatch flag in each bank writer (three gates and a flop a bank, patch
in `tests/cases/eco_trial/`), ran on the record run's final database,
which the release run rebuilt with the same content, and passed
the trial configuration's frozen, equiv, routing, drc and slack checks
with 0 cells added, moved, resized or removed and 32 nets rerouted. Its
frozen and equiv checks each failed, as they must, on a moved cell and on
a wrong connection (`runs/eco_trial.rst`). How the chip team uses the
spares is in `doc/integration.rst`.

The hand-off is built by `make views` from the release database: the GDS,
the LEF abstract, Liberty models at SS, TT and FF with the block's derates,
the netlist, the SPEF, the SDC of each mode, the pin order and the list of
spare cells. The eight text views are committed under `views/`, and the
GDS, netlist and SPEF are rebuilt by `make views`. `doc/integration.rst`
is what the chip team reads: clock entry and insertion, the hold each input
needs, `scan_en` settling, the RAM table, supplies and drop, the routing
over the block, the spare cells, the models against flat timing, and the
neighbours' requirements.

Open at the release: DRC has checked 284 of the die's 378 windows on
the release 1.1 database, all clean; the kit has no LVS deck, so LVS
traced metal to the cells' pins without device extraction, and no antenna
rules; timing and IR drop that rest on the RAMs are estimates; the models'
output slope away from the block's 10 fF port load is unchecked. The
known weaknesses below give the rest.

## Release 1.0

Release 1.0 is commit 8faea6d, and the block is signed off. The release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of that
commit with an empty `build/`, ended in `SIGNOFF PASS par: 30 passed` with
nothing open (`signoff/pending` is empty; frozen, antenna, levels and faults
do not apply), and all 13 of the project's steps passed, in 1 h 33 min
(`runs/release_1.0.rst`). Its figures lie within 2% of `runs/signoff.csv`
as committed at 8faea6d, and the seven views committed there equal its
rebuild.

Its views are those committed at 8faea6d; `views/` now holds release
1.1's.

Open at the release: DRC has checked 314 of the die's 378 windows on the
release database, all clean; the kit has no LVS deck, so LVS traced metal
to the cells' pins without device extraction, and no antenna rules; timing
and IR drop that rest on the RAMs are estimates; the models' output slope
away from the block's 10 fF port load is unchecked; the hold margin is 0.6
ps above the 5 ps goal. The known weaknesses below give the rest.

Release 1.0 stays at commit 8faea6d, and `make signoff` on a clone of
that commit rebuilds it. Its targets table is in `runs/release_1.0.rst`.
The RTL and the outline are frozen (die 206.226 x 172.530 um, 35,580 um2;
core 201.906 x 168.210 um, 33,963 um2; see `doc/plan.rst`).

## Building and testing

Tools that the project needs, all on the `chip` machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and
the machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/par.toml` signs the block off,
and from `signoff/par_viewport_clamp.toml` and `signoff/par_1150.toml` the
ECO and the 1.15 GHz grade.

The test command is `make check` (CI runs it through `.ci/run`). It runs the
sign-off checks lock, design, bench, coverage and mutants, the reference model's
directed cases, the flow through global placement with its constraint,
macro and supply checks, the endpoint check of both modes on the placed
database and its self-test, `signoff run --early` on that database, the
floorplan check, and on the changed copy of release 1.2 (the patches in
`eco/viewport_clamp/` applied by `make clamp-source`) its model tests and the
sign-off checks design and bench, and the DRC window listing's self-test.
The 1.15 GHz grade's flow through placement runs beside the base's as a
second make job, followed by its early check and floorplan check.

| command | what it does |
|---|---|
| `make place` | synthesis, kit rules, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make cts` | clock trunk and leaf trees, repair after the tree, the clock report at SS, TT and FF |
| `make model` | the Murphi models of the ordering protocol (outside CI; needs Debian's rumur) |
| `make scan-sim`, `make xcheck` | scan shift simulation of every chain, four-state reset run |
| `make drt`, `make trunk`, `make eco`, `make final` | global and detailed routing with fill, trunk jogs off M6 and M7 routed again (`flow/par/trunk_stage.sh`), the timing ECO on extracted parasitics in up to three rounds (`flow/par/eco_stage.sh`), DEF, netlist and SPEF |
| `make gds`, `make views` | GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order) |
| `make route-clock-report`, `make route-figures`, `make scan-en-timing`, `make route-images` | the clock report, trunk and track figures, `scan_en` timing and the pictures of the routed database |
| `make spare-check`, `make spare-check-selftest` | the spare cells of the final database held to the list that global placement wrote (master, site, orientation, fixed, tie inputs, open outputs); the self-test moves one spare by a site in a copy and must see the check fail |
| `make mode-endpoints`, `make mode-endpoints-selftest` | each mode's committed SDC read as it stands on the placed database, and every endpoint that functional mode times (registers, clock gates, RAM pins, outputs) held to be timed in shift mode too, by a clock or by `set_max_delay`; the self-test holds `scan_en` at 1 in a copy of the shift SDC and must see the check fail |
| `make pins-check`, `make pins-check-selftest` | the pin sections and outline of the LEF abstract and the pin order held to release 1.0's (commit 8faea6d); the self-test moves one pin and must see the check fail |
| `make eco-trial`, `make eco-trial-signoff`, `make eco-trial-faults` | the metal-only ECO stage on a trial change (`runs/eco_trial.rst`): the change mapped onto spare cells of a final database, routed, GDS and views; its frozen, equiv, routing, drc and slack checks; and a moved cell and a wrong connection, each of which must fail |
| `make model-check` | the SS and FF timing models against flat timing of the final netlist, by interface |
| `make clamp-source`, `make clamp-synth` | release 1.2's changed copy (RTL, model and bench patches of `eco/viewport_clamp/` applied to copies) and its synthesis with the flow's own script |
| `make clamp-base-check`, `make clamp-base-check-selftest` | the built base held to the release 1.1 run (sums of its final DEF and netlist in `eco/viewport_clamp/base.sha256`, views equal to `views/`); the self-test moves one cell in a copy of the DEF and must see the check fail |
| `make clamp-layout`, `make clamp-views` | the viewport_clamp ECO (`eco/viewport_clamp/viewport_clamp.eco`, each cell on its planned spare) by `flow/par/eco_metal.tcl` on the base's final database, its final stage, GDS and views (`views/viewport_clamp/`) |
| `make clamp-masks`, `make clamp-masks-selftest` | the layers whose shapes differ from the base's GDS; standard cells, macros and layers below M1 must be the base's, and the self-test shifts one inverter |
| `make clamp-signoff-run`, `make clamp-STEP` | `signoff run signoff/par_viewport_clamp.toml`, and each project step above (`clamp-route-figures`, `clamp-spare-check` and so on) on the ECO's database; `make clamp-spare-used-selftest` gives one used spare a wrong net and must see the spare check fail |
| `make clamp-drc-windows DRC_DRAWS="..."` | the DRC windows that hold a shape of the change, against the windows that the named sign-off runs drew; `make drc-windows-selftest` (in `make check`) must see an undrawn window in small layouts of its own |
| `make grade-drc-windows GRADE_DRC_DRAWS="..."` | every window of the grade's die that none of the named sign-off runs drew |
| `make grade-whatif` | release 1.2's final database timed with the grade's constraints at 869 ps, setup at SS in both modes, by class of path |
| `make grade-TARGET` | any flow target or project step on the 1.15 GHz grade (`grade-place`, `grade-final`, `grade-views`, `grade-route-clock-report`, `grade-pins-check` and so on), made in the grade's copy of the flow in `build/par_1150/tree`; `make grade-early` and `make grade-signoff-run` run the sign-off command on it |
| `make signoff` | a clean rebuild to GDS and views, `signoff run signoff/par.toml` and the project's own checks, the grade's layout built beside the base's, its sign-off and the same checks, then the base check, the ECO, its sign-off and the same checks on the changed block; `SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv` |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, packets, order, bank and reset, as seen at the ports.
- `doc/plan.rst`: the design with its floorplan, clocking, power and budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/ordering_model.rst`: the model-checked ordering protocol.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `runs/`: run table and records.
- `views/`: the hand-off text views of the release database (LEF, pin order, Liberty at SS, TT and FF, SDC by mode, spare cells), with `views/viewport_clamp/` and `views/par_1150/`.

## Known weaknesses

- The padding rule now counts every pin but the supplies, so the 17,218
  scan flops are padded (21,261 padded cells, start utilisation 49.5% of
  the frozen core), and the shift SDC leaves `scan_en` free so that the
  registers behind the clock gates are timed in shift mode
  (`runs/place_padding_scan_en.rst`). The targets above, the committed
  views and the release records come from layouts built before both
  changes. The views' shift SDC must be rebuilt by the next record run,
  and `make clamp-base-check` no longer finds release 1.1's base.

- The 1.15 GHz grade's margins are thin. Its clock skew keeps 4.1 ps
  under the limit at SS (75.9 against 80 ps), and its hold at FF 1.9 ps
  over the 5 ps kept for the chip. The grade's flow
  estimate of port slack at global route was 17 ps under what sign-off
  read once routed in its first build (-7.7 against +9.4 ps), so global
  route is a coarse gauge of the `ras{r}_ready` class.
- The grade's record run read SIGNOFF FAIL on its `record` check alone,
  because the pending row for the missing record row was left in for the
  run that wrote it (`runs/release_1.3.rst`). The release run, after the
  row was removed, read SIGNOFF PASS.
- `make grade-drc-windows` lists the DRC windows of the grade's die that
  no named sign-off run drew. Like `make clamp-drc-windows`, it places each
  drawn window by the extent of its vias, and its self-test runs on small
  layouts of its own.
- The viewport clamp of release 1.2 was written by hand against the 1.1
  netlist. The equiv check proves it against the changed RTL's synthesis,
  and gatesim runs the bench on the final netlist, but the ECO stage's
  slack before and after uses the flow's extraction. The changed block
  keeps +6.32 ps of hold at FF, 0.43 ps less than 1.1, because its port
  reference register and one clock leaf moved by fractions of a
  picosecond (`runs/release_1.2.rst`).
- `make clamp-drc-windows`, which lists the DRC windows that hold a
  changed shape, places each drawn window by the extent of its vias. It is
  a listing for the run records, not a check. Its self-test in `make
  check` runs it on small layouts of its own, not on a drawn window of the
  block.
- Hold at FF is +6.75 ps, 1.75 ps above the 5 ps that the block keeps for
  flat timing at the chip. It took three ECO rounds and 726 hold buffers,
  681 of them in the first round, where 544 of the 664 endpoints under
  7 ps were reached from input ports (`runs/release_1.1.rst`).
- The flow's own final timing report reads setup +14.7 ps, 18 ps under
  sign-off's +32.8 ps, because that session takes the port budgets'
  reference register at FF, where the ECO needs it, and applies it at SS
  too. It errs on the safe side; sign-off alone is judged.
- The worst setup path is the `ras3_ready` port path to the bank 3
  descriptor register, whose budget counts from the register mean of the
  tree. The worst signal slew is 281.8 ps of 320 ps, in bank writer 2.
- The Liberty hold arcs of the inputs rose by 6 to 16 ps from release 1.0
  (`doc/integration.rst` gives the 1.1 figures), so the chip must hold its
  inputs to the 1.1 views, not to 1.0's.
- `scan_en` reaches its last SE pin 2.2 ns after the pin at SS, through a
  long chain of repeaters. It meets the tester's budget of 2,500 ps with
  about 500 ps to spare, but the tree is slow for its 17,416 pins.
- The timing models equal flat timing with the derates at the block's own
  port load (10 fF), where the derate offsets and the output shift are
  read. Away from that load the output tables keep the slope that
  `write_timing_model` gave them, which no check of ours compares with
  flat timing (`doc/integration.rst`, `make model-check`).
- Mutant 109 (a crossbar clock-gate enable stuck at 1) changes no port. The
  second bench, which checks every crossbar and reorder-buffer clock gate,
  catches it. That bench reads inside the design, so it does not count at
  a release, where the design's own bench catches 19 of 20 control mutants
  (`runs/bench_mutants.rst`).
- The ordering models were written alongside the RTL, not before it, and
  stop at two batches a source (`doc/ordering_model.rst`).
- Every timing figure rests on the RAMs' typical-only Liberty with a 10%
  derate, so it is an estimate. IR drop uses the specification's RAM power
  (`doc/integration.rst`).
- The flow's global-route estimate reads clock insertion and skew 30 to 40
  ps too high, so the tree is judged on extracted parasitics only.
- DRC has seen 284 of the die's 378 windows on the release 1.1 database,
  in 20 draws (`runs/release_1.1.rst`); 70 of the other 94 lie at least
  partly over a RAM. On the release 1.2 database it has seen 292, every
  window with a changed shape among them (`runs/release_1.2.rst`). On the
  grade's layout it has seen 296, in the release run's draw and 20
  further draws; the 82 others, 59 of them at least partly over a RAM,
  are listed in `runs/release_1.3.rst`. The rest have not been checked.
- The place and clock stages run on one thread, since on four threads they
  did not give the same database twice; the other stages gave the same
  results from the same inputs in the runs that we compared, which is no
  proof that they always will.
- STATE affects only its own link. The mesh-shader units must send each
  draw's STATE on every link (`doc/integration.rst`).
