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

@@PICTURE@@

## Status

@@STATUS@@

## Targets and measured results

@@TARGETS@@

## Release 1.4

Release 1.4 mends three faults of release 1.3 and lays out both
configurations again (`runs/release_1.4.rst`):

- Unicast throughput. With each batch's destinations in a random order the
  two-packet input queue, whose head alone could move, gave 1.29 primitives
  per cycle. The queue now holds eight records, each output takes the
  oldest record it is owed, and the crossbar matches sources to outputs a
  cycle ahead. The ordering rules were model-checked again alongside the
  RTL, not before it (`doc/ordering_model.rst`, review row Q1).
- Padding. Every pin but the supplies now counts for the five-pin padding
  rule, so the scan flops are padded, and the padding figure is judged from
  the kit's pins (`runs/place_padding_scan_en.rst`).
- Shift-mode timing. The shift SDC leaves `scan_en` free, bounded as a
  static input, so that every register and RAM pin behind a clock gate is
  timed in shift mode, as `make mode-endpoints` checks in CI.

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
