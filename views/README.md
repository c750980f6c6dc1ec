# Hand-off views

These files are written by `make views` from the routed database of the
`make signoff` run at commit 4b42f5d (`runs/signoff_closing.rst`), and copied
here unchanged: the LEF abstract, the pin order, the Liberty models at SS, TT
and FF, and the SDC of each mode. The GDS, netlist and SPEF are built by
`make views` and not committed.

The sign-off command's `rebuilt` check compares each file with the one that
`make signoff` has just built. After a change that moves them, copy the new
ones from `build/par/views/` and commit them with the run that made them.
