source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir grt]
set reports $out/reports

load_stage cts {SS FF}
set ::clock_tree_built 1
read_constraints func
set_kit_dont_use
apply_kit_padding

# NET NAMES
# A net that shares its name with an instance loses its parasitics when a SPEF is read back, because
# SPEF writes an inner node as net:index and the reader takes it for an instance pin. The clock tree
# names each buffer and its output net alike, so such nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# ROUTING LAYERS
# The global router gives its clock range to clock nets that clock no register, which is the trunk
# from the port to the gates and leaf drivers, so the trunk is held to M6 and M7 here.
set_routing_layers -signal [join $layers(signal) -] -clock M6-M7
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each M5 strap rises to M8 through M6 and M7 pads inside the width of the M8 straps. A double-spaced
# trunk wire on M6 finds no track between those pads, and the detailed router then drops it to M4
# under every stack. M6 is therefore closed under the M8 straps. A gcell that a strap only partly
# covers kept its M6 capacity, and the trunk ran along a strap's edge there, so the closed band reaches
# one gcell (0.57 um) beyond each edge. M6 keeps about half its capacity and is a sixth used.
set strap_margin 0.6
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        set_global_routing_region_adjustment [list [um [$box xMin]] [expr {[um [$box yMin]] - $strap_margin}] \
          [um [$box xMax]] [expr {[um [$box yMax]] + $strap_margin}]] \
          -layer M6 -adjustment 1.0
      }
    }
  }
}

# LONG NETS FROM WEAK DRIVERS
# A bank writer's record bits leave an INVx1 in the bank channel for both the RAM's data register beside
# it and the descriptor queue at the east edge, 80 to 95 um away on M4 to M6. Extraction reads such
# wires at 0.19 to 0.24 fF/um where the global route's estimate takes 0.17 to 0.18, so they read up to
# 40% slower extracted, past the 20% margin of the repair below. Every combinational driver of x1 or
# weaker whose pins span 60 um or more is therefore given the x2 of its cell, where the kit has one,
# and legalised before the route.
set long_net_span 60.0
set upsized {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "NULL" || [llength $xs] < 2} {
    continue
  }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set master [$driver getMaster]
  if {$span < $long_net_span || [$master isSequential] || [$driver isDoNotTouch]
      || ![regexp {^(\w+?)x(1|p\d+)_(ASAP7_75t_\w+)$} [$master getName] -> cell - flavour]} {
    continue
  }
  set stronger [[ord::get_db] findMaster ${cell}x2_$flavour]
  if {$stronger ne "NULL" && [$driver swapMaster $stronger]} {
    lappend upsized [$master getName]
  }
}
puts "drivers of long nets upsized: [llength $upsized]"
detailed_placement

# GLOBAL ROUTE
file delete {*}[glob -nocomplain $reports/congestion*.rpt]
on_one_thread global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
tee -file $reports/timing_routed.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/timing_routed.rpt -quiet -append {report_tns -max -digits 1}
tee -file $reports/timing_routed.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/timing_routed.rpt -quiet -append {report_tns -min -digits 1}

# REPAIR ON ROUTED WIRES
# Every net keeps its global-route parasitics, and only the nets that repair changes are estimated
# again from placement. With the global route as their source, the resizer would route the design
# again after every hold buffer, which takes hours here. The changed nets are routed together at the
# end of the incremental round.
est::set_parasitics_src placement
on_one_thread global_route -start_incremental
# Extraction read slews up to a third above the router's estimate on long nets from weak drivers (a
# NAND2x1 to a clock gate's enable, a scan hop between banks), so slew is repaired with 20% to spare.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
# Hold buffers may not cost setup: a port input such as ras{r}_ready feeds both a hold-critical
# register and the descriptor register's enable, and buffers at its pin would break the enable.
repair_timing -hold -hold_margin 10
detailed_placement
on_one_thread global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# LATE DETOURS
# The route after repair can take a short net far around (an OR5x1 in u_join2 went 165 um for 48 um of
# pin span), so slew is read again on the routed wires and, within the margin, repaired in a second
# round. That round estimates changed nets from the global route, because a placement estimate sees
# no violation on such a net, and it changes only a few nets.
estimate_parasitics -global_routing
set slew_ratio [sta::max_slew_check_slack_limit]
puts [format "slew slack/limit after repair %.3f" $slew_ratio]
if {$slew_ratio < 0.2} {
  est::set_parasitics_src global_routing
  on_one_thread global_route -start_incremental
  repair_design -slew_margin 20
  detailed_placement
  on_one_thread global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
}
check_placement -verbose

# The router writes a congestion report only where overflow is left, and detailed routing starts
# only without any.
foreach file [glob -nocomplain $reports/congestion*.rpt] {
  if {[file size $file] > 0} {
    error "global route left overflow: $file"
  }
}

# REPORTS
estimate_parasitics -global_routing
tee -file $reports/timing.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -min -digits 1}
tee -file $reports/paths.rpt -quiet {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $reports/hold_paths.rpt -quiet {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1}
tee -file $reports/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $reports/area.rpt -quiet {report_design_area}
tee -file $reports/area.rpt -quiet -append {report_cell_usage}

global_connect

save_stage grt
