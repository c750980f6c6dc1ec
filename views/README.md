# Hand-off views

These files are written by `make views` (`flow/scripts/views.tcl`) and
copied here unchanged: the LEF abstract, the pin order, the Liberty models at
SS, TT and FF (with the block's derates added), and the SDC of each mode.
They come from a build of the flow at commit a284109, and every full
`make signoff` rebuilds them from nothing and holds these copies to the
rebuild. The release run (`make signoff SIGNOFF_FLAGS=--release` at commit
8faea6d, `runs/release_1.0.rst`) rebuilt all seven equal, byte for byte.
The GDS, netlist and SPEF are built by `make views` and not committed.

The sign-off command's `rebuilt` check compares each file with the one that
`make signoff` has just built. After a change that moves them, copy the new
ones from `build/par/views/` and commit them with the run that made them.
