source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir drt]
set reports $out/reports

load_stage grt
if {![grt::have_routes]} {
  error "no global routes in $build/grt/par.odb"
}

# ANTENNAS
# The kit's LEFs state no antenna rule, so the check must come back empty and no diode is inserted.
check_antennas -report_file $reports/antennas_grt.rpt

# FILL
# Decap cells carry M1 shapes of their own, so fill goes in before the router rather than after it.
# Decap takes every gap that it fits and plain fill the rest, padding gaps included. A gap takes
# the flavour of its neighbours' implant, so both flavours are offered.
set fill_masters {}
foreach vt $kit(vt) {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fill_masters
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}
set markers [detailed_route_num_drvs]
set report [open $reports/route.rpt w]
puts $report "router violations  $markers"
close $report

save_stage drt
