# Compiegne-PAR

`par` is the per-primitive attribute and shading-rate router of a mesh-shader
GPU's raster front end. Four mesh-shader links send primitives as 64-bit flits.
Each input unit builds a 128-bit attribute record (combined shading rate,
checked viewport index, attribute lanes) and keeps up to eight in a queue from
which each output takes the oldest record that it is owed. A 4x4 multicast
crossbar, allocated a cycle ahead, carries each record to every raster in its
destination mask, a reorder buffer per raster restores API order by batch, a
join unit pairs it with the primitive descriptor from the vertex crossbar,
and a bank writer stores it in that raster's 256-slot attribute bank and
offers the raster a 160-bit descriptor. The block is one flat level on ASAP7
at 1.06 GHz (943 ps), with eight SRAMs, and a second grade, `par_1150`, is
the same RTL at 1.15 GHz (869 ps) in the same outline.

![routed floorplan](runs/release_1.4_layout.png)

*Routed base of release 1.4, from the fourth development build at commit
a716d74 (`make route-images`, `runs/release_1.4.rst`). White
outlines are the RAMs: the reorder-buffer column and the banks in two
mirrored pairs in the south-east. Cells are coloured by unit: input units
green, crossbar orange, reorder buffers cyan, joins magenta, bank writers
red. The clock trunk is yellow and the spare clusters blue. Inserted
buffers are not drawn.*

## Status

Release 1.4 is not signed off: the sign-off command passes, and two of the
project's own steps miss their targets. One `make signoff` run on a clean
checkout of commit c7f9348 rebuilt both configurations from synthesis to
GDS and views (`runs/release_1.4.rst`, Sign-off from a clean checkout):

- `signoff run signoff/par.toml` and `signoff run signoff/par_1150.toml`
  gave SIGNOFF PASS, 30 checks passed each, with the committed views
  equal to the rebuilt ones and the figures equal to `runs/signoff.csv`.
- 30 of the 34 steps passed. The four that failed are the two listed
  misses below, in each configuration.

Later commits change the throughput sweep, documents and run records only.
Every miss stands in `signoff/pending` with its figure:

- Clock insertion and skew with OCV at SS, 389.3 and 129.1 ps in the base
  (351.2 and 90.1 ps in the grade) against 350 and 80 ps (`make
  route-clock-report`). The latest registers hang below a copy of bank 3's
  write clock gate on tap 3_1. The gate copy stands east of bank 3's RAM
  and the latest register in the channel west of it, so the tree below the
  gate crosses the RAM. A trial that splits gate copies by the side of a
  RAM, not in the delivered flow, met 337.0 and 73.2 ps in a routed base
  and 335.7 and 74.6 ps in the grade, and both passed sign-off in the
  trial's own build (`runs/release_1.4.rst`, Clock gate copies by RAM
  side).
- Start utilization is 56.8% of the frozen core against 48%.
- Unicast batches with an equal share per raster move under 1.9
  primitives per cycle in some orders (`make throughput`): batches of 64
  PRIMs, and blocks of four PRIMs or more whose raster order is the same on
  every link or drawn for each batch.

## Targets and measured results

Figures of the 1.06 GHz block from `make signoff` on a clean checkout of
commit c7f9348 (`runs/release_1.4.rst`, Sign-off from a clean checkout):
`signoff run signoff/par.toml` and the project's own steps on its final
database. They equal those of the fourth development build at a716d74,
from which the views and `runs/signoff.csv` were committed. Figures that rest on the RAMs are
estimates, since the kit gives them only a typical Liberty view and the
specification gives their power. The grade's figures are in
`runs/release_1.4.rst`.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, functional mode | 943 ps | +7.8 ps | `signoff run`, slack |
| setup at SS, shift mode | 5,000 ps | +165.6 ps | `signoff run`, slack |
| hold at FF, both modes, kept for the chip | 5 ps | +6.56 ps | `signoff run`, slack and goals |
| clock insertion, skew with OCV at SS | 350 ps, 80 ps | 389.3 ps, 129.1 ps (miss); TT 322.1 / 115.5, FF 289.2 / 110.6 | `make route-clock-report` |
| clock pin slew | 60 ps | 26.8 ps at TT | `signoff run`, clocks |
| port registers from the mean | 47.2 ps | 31.5 ps at SS | `signoff run`, clocks |
| throughput, random-order unicast workload | at least 1.9 primitives/cycle | 1.958 | `signoff run`, bench and goals |
| throughput, unicast batches of eight dealt in turn | at least 1.9 primitives/cycle | 2.000 | `signoff run`, bench |
| throughput, unicast batches with an equal share per raster | two primitives/cycle | up to 32 PRIMs a batch: 1.954 or more in random or dealt order and in blocks beginning at raster n mod 4; blocks in the same order on every link 1.103 at 32, in a random order per batch 1.607 at 32; 64 PRIMs 1.895 (random), 1.258 (blocks from raster n mod 4) (miss) | `make throughput` |
| coverage, mutants | 90%; 85% / 70% | 100% lines and branches; 100% and 100% control, by the design's own bench | `signoff run`, coverage and mutants |
| cells (logic, buffers and ties aside) | about 50,000, ceiling 100,000 | 61,445 (release 1.3: 49,895) | `signoff run`, size |
| die | 35,600 um2, outline of release 1.0 | 35,580 um2, 206.226 x 172.530 um | `signoff run`, goals |
| utilization at start | 48% | 56.8% (miss) | `make start-utilisation` |
| SLVT share | at most 35% | 18.6% | `make vt-share` |
| scan chains | 32, within 5% | 32 chains, all shift | `make scan-sim` |
| `scan_en` tester lead time and hold at SS | 2,500 ps, 500 ps | 338.6 ps, 52.7 ps | `make scan-en-timing` |
| no control output unknown after reset | | 16 of 16 on the RTL and on the final netlist | `make xcheck` |
| power at the workload (estimate) | | 111.6 mW | `signoff run`, power |
| static IR drop per rail (estimate) | 3% | 1.98% | `signoff run`, ir |
| DRC | no class beyond a stock block's | 0 violations in the run's 76 of 378 windows | `signoff run`, drc |
| clock trunk on M6/M7, reserved tracks, padding | 100%, 0, 0 | 100.00% of 2,220.7 um, 0, 0 (27,324 padded cells) | `make route-figures` |
| pins and outline as release 1.0 | equal | equal | `make pins-check` |

## Release 1.4

Release 1.4 mends three faults of release 1.3 and lays out both
configurations again (`runs/release_1.4.rst`):

- Unicast throughput. With each batch's destinations in a random order the
  two-packet input queue, whose head alone could move, gave 1.29 primitives
  per cycle. The queue now holds eight records, each output takes the
  oldest record it is owed, and the crossbar matches sources to outputs a
  cycle ahead. The ordering rules were model-checked again alongside the
  RTL, not before it (`doc/ordering_model.rst`, review row Q1).
- Batch ends back to back. That queue let a batch end leave only as the
  oldest entry, a cycle after the last older record, and offered nothing
  behind it for another cycle, so every output idled two cycles at each
  batch end (1.778 primitives per cycle with batches of eight). A batch end
  now leaves with the last older record, and the next batch is offered in
  that cycle, so its first header follows the old batch's last attribute
  flit. The pipeline model was changed and checked first (review row Q2,
  counterexamples CE10 and CE11). `make throughput` measures batches of 4
  to 64 PRIMs with an equal share per raster in five orders.
- Padding. Every pin but the supplies now counts for the five-pin padding
  rule, so the scan flops are padded, and the padding figure is judged from
  the kit's pins (`runs/place_padding_scan_en.rst`).
- Shift-mode timing. The shift SDC leaves `scan_en` free, bounded as a
  static input, so that every register and RAM pin behind a clock gate is
  timed in shift mode, as `make mode-endpoints` checks in CI. `scan_en`
  gets a buffer tree at placement, with a port buffer
  (`flow/par/scan_enable.tcl`), and the clock stage moves each clock
  gate's SE pin to the nearest leaf of that tree.

The base's clock stage takes the grade's removal of overshooting delay
cells and its leaf balance, and both configurations share one
`flow/par/cts.tcl`. It gives the free-running registers of a tap one leaf
driver for each side of a RAM that they stand on, placed beside the tap,
and splits a last clock buffer whose registers stand on two sides of a RAM.
The grade's trunk stage now uses the base's round script. The input queue's loops are generate loops, which
Icarus elaborates. The ECO and trunk stages start a session that stops on
a pin without an access point again from their scripts, so that two
sessions never hold a routed database at once.

The viewport clamp of release 1.2 is now in the RTL and the reference model.
Its metal-only ECO (`eco/viewport_clamp/`: the RTL and model patches, the
gate-level change, its make files and sign-off configuration) is no longer
built, and runs at commit 794f861. The testbench's clamp cases stay a patch,
`eco/viewport_clamp/bench.patch`, applied to a copy by `make bench-source`.

## Earlier releases

| release | commit | what | record |
|---|---|---|---|
| 1.0 | 8faea6d | first layout, signed off | `runs/release_1.0.rst` |
| 1.1 | a49b00e | spare cells, slew and trunk fixes, signed off | `runs/release_1.1.rst` |
| 1.2 | e5c3287 | viewport clamp as a metal-only ECO, signed off | `runs/release_1.2.rst` |
| 1.3 | c8c8ee4 | the 1.15 GHz grade `par_1150`, signed off | `runs/release_1.3.rst` |

Each release rebuilds with `make signoff` on a clone of its commit. Their
figures rest on the two-packet input queue, the narrow padding count and the
shift SDC that held `scan_en` at 1, all mended in release 1.4.

## Building and testing

Tools that the project needs, all on the `chip` machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and
the machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/par.toml` signs the block off,
and from `signoff/par_1150.toml` the 1.15 GHz grade.

The test command is `make check` (CI runs it through `.ci/run`). It runs the
sign-off checks lock, design, bench, coverage and mutants on the testbench
with the viewport clamp's cases (`make bench-source` applies
`eco/viewport_clamp/bench.patch` to a copy in `build/bench/`), the reference
model's directed cases, the flow through global placement with its
constraint, macro and supply checks, the endpoint check of both modes on the
placed database and its self-test, `signoff run --early` on that database,
the floorplan check, and the DRC window listing's self-test. The 1.15 GHz
grade's flow through placement runs beside the base's as a second make job,
followed by its early check and floorplan check. The floorplan check
reports a miss listed in `signoff/pending` as open and passes on it.

| command | what it does |
|---|---|
| `make place` | synthesis, kit rules, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make cts` | clock trunk and leaf trees, repair after the tree, the clock report at SS, TT and FF |
| `make model` | the Murphi models of the ordering protocol (outside CI; needs Debian's rumur) |
| `make throughput` | primitives per cycle of unicast batches of 4 to 64 PRIMs with an equal share per raster, in random, dealt and block order, by a sweep run patched into a copy of the testbench (`tests/cases/throughput/sweep.patch`) |
| `make scan-sim`, `make xcheck` | scan shift simulation of every chain, four-state reset run |
| `make drt`, `make trunk`, `make eco`, `make final` | global and detailed routing with fill, trunk jogs off M6 and M7 routed again (`flow/par/trunk_stage.sh`), the timing ECO on extracted parasitics in up to three rounds (`flow/par/eco_stage.sh`), DEF, netlist and SPEF |
| `make gds`, `make views` | GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order) |
| `make route-clock-report`, `make route-figures`, `make scan-en-timing`, `make route-images` | the clock report, trunk and track figures, `scan_en` timing and the pictures of the routed database |
| `make spare-check`, `make spare-check-selftest` | the spare cells of the final database held to the list that global placement wrote (master, site, orientation, fixed, tie inputs, open outputs); the self-test moves one spare by a site in a copy and must see the check fail |
| `make mode-endpoints`, `make mode-endpoints-selftest` | each mode's committed SDC read as it stands on the placed database, and every endpoint that functional mode times (registers, clock gates, RAM pins, outputs) held to be timed in shift mode too, by a clock or by `set_max_delay`; the self-test holds `scan_en` at 1 in a copy of the shift SDC and must see the check fail |
| `make pins-check`, `make pins-check-selftest` | the pin sections and outline of the LEF abstract and the pin order held to release 1.0's (commit 8faea6d); the self-test moves one pin and must see the check fail |
| `make eco-trial`, `make eco-trial-signoff`, `make eco-trial-faults` | the metal-only ECO stage on a trial change (`runs/eco_trial.rst`): the change mapped onto spare cells of a final database, routed, GDS and views; its frozen, equiv, routing, drc and slack checks; and a moved cell and a wrong connection, each of which must fail |
| `make model-check` | the SS and FF timing models against flat timing of the final netlist, by interface |
| `make grade-drc-windows GRADE_DRC_DRAWS="..."` | every window of the grade's die that none of the named sign-off runs drew |
| `make grade-TARGET` | any flow target or project step on the 1.15 GHz grade (`grade-place`, `grade-final`, `grade-views`, `grade-route-clock-report`, `grade-pins-check` and so on), made in the grade's copy of the flow in `build/par_1150/tree`; `make grade-early` and `make grade-signoff-run` run the sign-off command on it |
| `make drc-windows-selftest` | the DRC window listing run on small layouts of its own, which must name an undrawn window |
| `make signoff` | a clean rebuild of the base and the grade to GDS and views, side by side, then `signoff run` and the project's own checks on each; `SIGNOFF_FLAGS=--release` for a release, `--record` to renew `runs/signoff.csv` |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, packets, order, bank and reset, as seen at the ports.
- `doc/plan.rst`: the design with its floorplan, clocking, power and budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/ordering_model.rst`: the model-checked ordering protocol.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `runs/`: run table and records.
- `views/`: the hand-off text views (LEF, pin order, Liberty at SS, TT and FF, SDC by mode, spare cells) of the release 1.4 development build, with the grade's in `views/par_1150/`.

## Known weaknesses

- Release 1.4 is not signed off (Status above): route-clock-report and
  start utilization miss their targets in both configurations.
- The clock tree's balance does not hold across routing for clock gates
  that stand far along a tap's routed net. The base reads 340.2 ps of
  insertion and 63.9 ps of skew with OCV at SS at the clock stage, and
  389.3 and 129.1 ps routed, set by a copy of bank 3's write clock gate on
  tap 3_1. The leaf drivers are now split by the side of a RAM and stand
  beside their taps, which brought the port registers from 66.1 to 31.5 ps
  from the mean, but a clock gate copy can still serve registers on the
  far side of a RAM (that gate copy stands east of bank 3, the latest
  register west of it).
- The crossbar keeps a flit-credit flag per source and output that nothing
  reads.
- Unicast batches with an equal share per raster move under 1.9
  primitives per cycle in some orders (`make throughput`), against the two
  that the requirements give for unicast traffic. Batches of 64 PRIMs move
  1.895 in a random order and 1.258 in blocks beginning at raster n mod 4.
  Blocks in the same raster order on every link move 1.600 with 16 PRIMs a
  batch and 1.103 with 32, and blocks in a raster order drawn for each
  batch 1.854 and 1.607: the four links then ask for one raster in the same
  cycles. A raster reads one batch at a time, and the eight-entry input
  queue and the reorder buffer's regions fill meanwhile. Listed in
  `signoff/pending`.
- `+test=credits` expects the eight descriptors of the delivered
  `JOIN_DEPTH` and fails at depths 4 and 6; the other runs pass at 4 to 12.
- The cell count, 61,445, is 23% over the plan's 50,000, and start
  utilization is 56.8% of the frozen core, because of the eight-record
  input queues.
- The ordering models of release 1.4's queue (Q1) were updated alongside
  the RTL, not before it; those of the batch-end rule (Q2) came first.
  Counterexamples CE7 to CE11 have no directed bench case
  (`doc/ordering_model.rst`).
- Timing margins are thin: functional setup +7.8 ps at SS on the base,
  on a `ras{r}_ready` input path, and hold +6.56 ps at FF against the 5 ps
  kept for the chip.
- The flow's own final timing report takes the port budgets' reference
  register at FF, where the ECO needs it, and applies it at SS too, so it
  reads setup lower than sign-off. Sign-off alone is judged.
- The timing models equal flat timing with the derates at the block's own
  port load (10 fF). Away from that load the output tables keep the slope
  that `write_timing_model` gave them, which no check of ours compares
  with flat timing (`make model-check`).
- Every timing figure rests on the RAMs' typical-only Liberty with a 10%
  derate, so it is an estimate. IR drop uses the specification's RAM power.
- DRC drew 76 of the die's 378 windows in the run's own draw; no further
  draws have been made on the release 1.4 layouts. The kit has no LVS deck
  and no antenna rules.
- The place and clock stages run on one thread, since on four threads they
  did not give the same database twice.
- STATE affects only its own link. The mesh-shader units must send each
  draw's STATE on every link (`doc/integration.rst`).
