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

![routed layout](runs/route_layout.png)

*Routed layout from `make signoff` on a clean clone of commit bf39290
(run record `runs/signoff_first.rst`). ROB RAMs in the column at x = 40 um,
banks in two mirrored pairs in the south-east.*

## Status

The design is **not signed off**. The RTL and the outline are frozen (die
206.226 x 172.530 um, 35,580 um2; core 201.906 x 168.210 um, 33,963 um2;
see `doc/plan.rst`). One `make signoff` has run from a clean checkout to
GDS and a full verdict in both modes: `SIGNOFF FAIL`, with 25 checks
passed and `clocks` and `electrical` failed, and three of the project's ten
own steps failed. Each miss stands in `signoff/pending` with its figure.
Fixes for all three were committed after that run and judged on trial
routes (`runs/route_second.rst`, `runs/route_eco.rst`): the clock pin slew
and every signal slew pass there after the timing ECO, while the trunk share
(99.98%) still misses. No full run has confirmed them yet.

## Targets and measured results

Unless a row says otherwise, the figure comes from `make signoff` at
bf39290 (`runs/signoff_first.rst`): the `signoff run` verdict for the
tool's checks, and the project's own scripts for the rest.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, OCV 5%, both modes | 943 ps | +15.2 ps (RAM figures are estimates) | `signoff run`, slack |
| hold at SS, TT and FF, both modes | 0 ps | +2.0 ps at FF | `signoff run`, slack |
| port budgets from the mean clock arrival | 5% of the period | 22.3 ps of 47.2 ps | `signoff run`, clocks |
| clock insertion, skew at SS | 350 ps, 80 ps | 322.7 ps, 74.5 ps (263.3 / 63.7 at TT, 234.6 / 60.2 at FF) | `make route-clock-report` |
| clock pin slew at TT | 60 ps | **75.5 ps on 4 pins (miss)** | `signoff run`, clocks; `make route-clock-report` |
| signal slew at SS | 320 ps | **350.4 ps on 2 pins (miss)** | `signoff run`, electrical |
| throughput, unicast workload | at least 1.9 primitives/cycle | 2.000 | `signoff run`, bench and goals |
| attribute read latency | 5 cycles, reads before writes | checked cycle by cycle in every bench run | `signoff run`, bench |
| cells (logic, buffers and ties aside) | about 50,000, ceiling 100,000 | 49,895 at `JOIN_DEPTH` 8 | `signoff run`, size |
| SLVT share | at most 35% of cells | 16.9% of 70,499 | `make vt-share` |
| utilization at start, aspect | 48%, about 1.2:1 | 48.0%, 1.200 | `make start-utilisation` |
| scan chains | 32, balanced within 5% | 32 of 538 or 539 flops, all 32 shift | `make scan-sim` on the final netlist |
| no control output unknown after reset | | 16 of 16 outputs on RTL and final netlist | `make xcheck` |
| static IR drop per rail | 3% | VDD 2.98%, VSS 1.90%, fed at the M9 pins | `signoff run`, ir |
| DRC, LVS | no class beyond a stock block's | 0 violations, pass | `signoff run`, drc and lvs |
| clock trunk on M6/M7 | 100% | **99.47% (miss)** | `make route-figures` |
| wires on reserved tracks | 0 | 0 | `make route-figures` |
| padding violations | 0 | 0 | `make route-figures` |
| coverage, mutants | 90% lines and branches; 85% / 70% | 100% / 100%; 100% / 95% | `signoff run`, coverage and mutants |

## Building and testing

Tools that the project needs, all on the `chip` machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and
the machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff run signoff/par.toml` signs the block off.

The test command is `make check` (CI runs it through `.ci/run`). It runs the
sign-off checks lock, design, bench, coverage and mutants, the reference model's
directed cases, the flow through global placement with its constraint,
macro and supply checks, `signoff run --early` on the placed database, and
the floorplan check.

| command | what it does |
|---|---|
| `make place` | synthesis, kit rules, floorplan, power grid, global placement with scan stitching, detailed placement |
| `make cts` | clock trunk and leaf trees, repair after the tree, the clock report at SS, TT and FF |
| `make model` | the Murphi models of the ordering protocol (outside CI; needs Debian's rumur) |
| `make scan-sim`, `make xcheck` | scan shift simulation of every chain, four-state reset run |
| `make drt`, `make eco`, `make final` | global and detailed routing with fill, the timing ECO on extracted parasitics, DEF, netlist and SPEF |
| `make gds`, `make views` | GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin order) |
| `make signoff` | a clean rebuild to GDS, then `signoff run signoff/par.toml` and the project's own checks; about three hours |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

## Documents

- `doc/interface.rst`: ports, packets, order, bank and reset, as seen at the ports.
- `doc/plan.rst`: the design with its floorplan, clocking, power and budgets.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/ordering_model.rst`: the model-checked ordering protocol.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `runs/`: run table and records.

## Known weaknesses

- One mutant of the default draw survives (109, a crossbar clock-gate enable
  stuck at 1). It changes no port in any cycle, and the tool's proof did not
  settle it in time (`runs/bench_mutants.rst`).
- The ordering models were written alongside the RTL, not before it, and
  stop at two batches a source (`doc/ordering_model.rst`).
- Every timing figure rests on the RAMs' typical-only Liberty with a 10%
  derate, so it is an estimate. IR drop uses the specification's RAM power
  (`doc/integration.rst`).
- VDD drop passes by 0.02 points, at the supply pin of reorder-buffer RAM 3.
  The ECO buffers and the slew repair add a little power, so the next run
  may cross 3%.
- Clock skew at SS is 74.5 ps against 80 ps, and the flow's global-route
  estimate reads insertion and skew 30 to 40 ps too high, so the tree is
  judged on extracted parasitics only.
- The fixes for the three misses were judged on trial routes, not yet by a
  full `make signoff`. With all of them, a trial route read 31.0 ps of
  clock pin slew at TT, one signal pin 3.3 ps over the slew limit, which
  the timing ECO stage then repaired, and a trunk share of 99.98% (two M5
  jogs of 0.216 um), so the trunk remains open (`runs/route_second.rst`,
  `runs/route_eco.rst`).
- STATE affects only its own link. The mesh-shader units must send each
  draw's STATE on every link (`doc/integration.rst`).
