# Hand-off views

These files are written by `make views` (`flow/scripts/views.tcl` and
`flow/scripts/spare_check.tcl`) and copied here unchanged: the LEF
abstract, the pin order, the Liberty models at SS, TT and FF (with the
block's derates added), the SDC of each mode, and the list of spare cells
(`par.spares`, cluster, master, instance and place). They come from the
release 1.1 record run, `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of commit 9814b39, and every full `make signoff` rebuilds them from
nothing and holds these copies to the rebuild. The GDS, netlist and SPEF
are built by `make views` and not committed.

The sign-off command's `rebuilt` check compares each file with the one that
`make signoff` has just built. After a change that moves them, copy the new
ones from `build/par/views/` and commit them with the run that made them.

## Release 1.2 (viewport_clamp)

`views/viewport_clamp/` holds the same views of the block after the
metal-only ECO of release 1.2. `make clamp-views` writes them from the ECO's
final database, and `par.spares` there comes from
`flow/scripts/spare_view.tcl`: it names each spare that the ECO uses with
the net that it drives, and the free spares of every cluster. The LEF and
the pin order are byte-equal to release 1.1's. The sign-off of the ECO
(`signoff/par_viewport_clamp.toml`) holds these copies to its rebuild.
These copies come from `make clamp-views` on a build whose base
`make clamp-base-check` found equal to the release 1.1 run, and the
release 1.2 record run (`make signoff SIGNOFF_FLAGS=--record` on a clean
clone of da7df40) and its release run (`make signoff
SIGNOFF_FLAGS=--release` on a clean clone of e5c3287) rebuilt all eight
equal to them.

## Release 1.3 (par_1150)

`views/par_1150/` holds the same views of the 1.15 GHz grade: its
Liberty models are written for gclk at 869 ps, and its SDC views carry the
grade's period and port budgets. `make grade-views` writes them in the
grade's build folder (`build/par_1150/views/`), where the GDS, netlist
and SPEF are also built, and the grade's sign-off
(`signoff/par_1150.toml`) holds these copies to its rebuild. These copies
come from the release 1.3 record run (`runs/release_1.3.rst`), and its
release run (`make signoff SIGNOFF_FLAGS=--release` on a clean clone of
c8c8ee4) rebuilt all eight equal to them. Their LEF, pin order and spare
list are byte-equal to those of the grade's first build, and the Liberty
and SDC views differ.
