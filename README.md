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

*Routed database of `make signoff` on a clean clone of commit 4b42f5d
(run record `runs/signoff_closing.rst`, picture from `make route-images`).
White outlines are the RAMs: the reorder-buffer column at x = 40 um and the
banks in two mirrored pairs in the south-east. Cells are coloured by unit:
input units green, crossbar orange, reorder buffers cyan, joins magenta,
bank writers red. The clock trunk is yellow. Inserted buffers (hold, tree,
repair and port buffers) are not drawn. All routed layers of the same
database are in `runs/route_layout.png`.*

## Status

`make signoff` on a clean clone of commit 4b42f5d gave `SIGNOFF PASS` at
`par` (28 checks passed, 6 not applicable), and all twelve of the
project's own steps passed, so the block is signed off at that commit in
both modes. Later commits add the run's records, the documents and the
committed hand-off views, and `make signoff` now builds the views and checks
the timing models against flat timing before the sign-off run, so that its
`rebuilt` check can compare them; no full run has been made of those commits
yet. The RTL and the outline are frozen (die 206.226 x 172.530
um, 35,580 um2; core 201.906 x 168.210 um, 33,963 um2; see `doc/plan.rst`).
One project target is not met and stands in `signoff/pending`: the block
keeps 5 ps of hold at FF for flat timing at the chip, and this run has
+2.5 ps. The timing ECO's attempt at that target routed its buffers without
violations but left nets open, and fell back to repairing violations only
(`runs/route_eco_hold.rst`).

## Targets and measured results

Every figure comes from `make signoff` at 4b42f5d
(`runs/signoff_closing.rst`): the `signoff run` verdict for the tool's
checks, and the project's own scripts for the rest.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, OCV 5%, both modes | 943 ps | +12.0 ps (RAM figures are estimates) | `signoff run`, slack |
| hold at SS, TT and FF, both modes | 0 ps | +2.5 ps at FF | `signoff run`, slack |
| hold kept for flat timing at the chip, FF | 5 ps | **+2.5 ps (miss)** | `signoff run`, slack; `make eco` |
| port budgets from the mean clock arrival | 5% of the period | 21.3 ps of 47.2 ps | `signoff run`, clocks |
| clock insertion, skew at SS | 350 ps, 80 ps | 320.1 ps, 71.2 ps (258.7 / 58.8 at TT, 229.9 / 54.4 at FF) | `make route-clock-report` |
| clock pin slew at TT | 60 ps | 24.5 ps at the registers, 30.9 ps with the RAMs | `signoff run`, clocks; `make route-clock-report` |
| signal slew at SS | 320 ps | 316.3 ps | `signoff run`, electrical |
| throughput, unicast workload | at least 1.9 primitives/cycle | 2.000 | `signoff run`, bench and goals |
| attribute read latency | 5 cycles, reads before writes | checked cycle by cycle in every bench run | `signoff run`, bench |
| cells (logic, buffers and ties aside) | about 50,000, ceiling 100,000 | 49,895 at `JOIN_DEPTH` 8 | `signoff run`, size |
| die area | 35,600 um2 | 35,580 um2 | `signoff run`, goals |
| SLVT share | at most 35% of cells | 17.0% of 70,483 | `make vt-share` |
| utilization at start, aspect | 48%, about 1.2:1 | 48.0%, 1.200 | `make start-utilisation` |
| scan chains | 32, balanced within 5% | 32 of 538 or 539 flops, all 32 shift | `make scan-sim` on the final netlist |
| `scan_en` to every SE pin, tester's lead time and hold | 2,500 ps, 500 ps | 1,989.7 ps, 279.5 ps at SS | `make scan-en-timing` |
| no control output unknown after reset | | 16 of 16 outputs on RTL and final netlist | `make xcheck` |
| static IR drop per rail | 3% | VDD 1.97%, VSS 1.90%, fed at the M9 pins | `signoff run`, ir |
| DRC, LVS | no class beyond a stock block's | 0 violations in 165 of 378 windows (the run's draw and two more on its database), pass | `signoff run`, drc and lvs |
| clock trunk on M6/M7 | 100% | 100.00% of 2,186.6 um | `make route-figures` |
| wires on reserved tracks | 0 | 0 | `make route-figures` |
| padding violations | 0 | 0 | `make route-figures` |
| coverage, mutants | 90% lines and branches; 85% / 70% | 100% / 100%; 100% / 100% | `signoff run`, coverage and mutants |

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
| `make route-clock-report`, `make route-figures`, `make scan-en-timing`, `make route-images` | the clock report, trunk and track figures, `scan_en` timing and the pictures of the routed database |
| `make model-check` | the SS and FF timing models against flat timing of the final netlist, by interface |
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
- `views/`: the hand-off text views of the closing database (LEF, pin order, Liberty at SS, TT and FF, SDC by mode).

## Known weaknesses

- Hold at FF is +2.5 ps, 2.5 ps short of the margin that the block keeps
  for flat timing at the chip. The ECO's buffers for it routed without
  violations, but the router left other nets open, for a reason not yet
  found, so the stage fell back (`runs/route_eco_hold.rst`).
- Setup fell from +30.6 to +12.0 ps and the worst signal slew rose from
  283.5 to 316.3 ps (limit 320) between the second and the closing run,
  both in the bank writers. The share of the new grid stacks and of the
  mirrored trunk buffers in that is not yet known.
- `scan_en` reaches its last SE pin 2.2 ns after the pin at SS, through a
  long chain of repeaters. It meets the tester's budget of 2,500 ps with
  about 500 ps to spare, but the tree is slow for its 17,415 pins.
- The timing models carry the block's clock insertion but not its derates,
  so against flat timing with the derates they are optimistic by up to
  30 ps in setup and clock to output at SS and 12 ps in hold at FF. The
  ready outputs of `vtx` and `geo` are driven from buffers far from
  their pins, which the models time 11.3 ps and 3.6 ps short
  (`doc/integration.rst`, `make model-check`).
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
- DRC has seen 165 of the die's 378 windows on the closing database (the
  default draw and two more, each of 76, overlapping), all clean. The other
  213 windows have not been checked (`runs/signoff_closing.rst`).
- STATE affects only its own link. The mesh-shader units must send each
  draw's STATE on every link (`doc/integration.rst`).
