# Hand-off views

These files are written by `make views` (`flow/scripts/views.tcl` and
`flow/scripts/spare_check.tcl`) and copied here unchanged: the LEF
abstract, the pin order, the Liberty models at SS, TT and FF (with the
block's derates added), the SDC of each mode, and the list of spare cells
(`par.spares`, cluster, master, instance and place). The GDS, netlist and
SPEF are built by `make views` and not committed.

The files here come from the release 1.4 second development build, at
commit 77effcf for the base and 774600e for the grade (`runs/release_1.4.rst`),
which is not signed off. The LEF, pin order and spare list equal release 1.1's. `views/par_1150/`
holds the same views of the 1.15 GHz grade, written by `make grade-views`.

The sign-off command's `rebuilt` check compares each file with the one that
`make signoff` has just built. After a change that moves them, copy the new
ones from `build/par/views/` (or `build/par_1150/views/`) and commit them
with the run that made them.
