source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir eco]
set reports $out/reports

# The stage reads the trunk stage's routed database, or in a later round the previous round's (ECO_INPUT,
# a folder under the build), and names its fill after its round (ECO_ROUND).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "trunk"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
load_stage $eco_input {SS FF}
set ::clock_tree_built 1
set_kit_dont_use
apply_kit_padding
set block [ord::get_db_block]
file delete $reports/timing.rpt

# Extraction rewrites every routed wire in its own order. The detailed router then reads some
# 700,000 violations, and a database saved afterwards keeps the rewritten wires. Parasitics are
# therefore extracted from a saved database in a session of its own.
# A net that SPEF cannot name again keeps only its pin capacitance, so an unannotated driver stops
# the stage rather than passing as a fast net (check_parasitic_annotation).
proc extract_and_read {database spef} {
  set script [file rootname $spef]_extract.tcl
  set stream [open $script w]
  puts $stream "source flow/lib/flow.tcl
source flow/par/setup.tcl
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$kit(platform_dir)/rcx_patterns.rules
write_spef $spef"
  close $stream
  exec openroad -exit -no_init -threads 4 $script >& [file rootname $spef]_extract.log
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  check_parasitic_annotation
}

proc report_slack {title} {
  set report [open $::reports/timing.rpt a]
  puts $report $title
  puts $report [format "  setup SS  WNS %7.1f  TNS %8.1f" [worst_slack -max -scene ss] \
    [total_negative_slack -max -scene ss]]
  puts $report [format "  hold FF   WNS %7.1f  TNS %8.1f" [worst_slack -min -scene ff] \
    [total_negative_slack -min -scene ff]]
  set slew_ratio [sta::max_slew_check_slack_limit]
  puts $report [format "  max slew  worst slew/limit %.3f  slack/limit %.3f" [expr {1 - $slew_ratio}] $slew_ratio]
  close $report
  tee -file $::reports/timing.rpt -append -quiet {report_checks -path_delay min -scenes ff -slack_max 0 \
    -group_path_count 100 -endpoint_path_count 1 -format end -digits 1}
  tee -file $::reports/timing.rpt -append -quiet {report_checks -path_delay max -scenes ss -slack_max 0 \
    -group_path_count 100 -endpoint_path_count 1 -format end -digits 1}
}

# TIMING AS ROUTED
# The constraints are read once the parasitics are, and the parasitics again after them, as sign-off
# reads them, because the port budgets take their reference register from the clock arrivals at read
# time. Read before the parasitics, the SDC took a register 8 ps off the fast corner's mean, and hold
# at FF read +2.9 ps here where a session with sign-off's order read -5.9 ps. Hold is repaired at FF,
# so the reference register is the one nearest the mean at FF.
extract_and_read $build/$eco_input/par.odb $out/par.spef
set ::port_reference_corner ff
read_constraints func
read_spef -corner ss $out/par.spef
read_spef -corner ff $out/par.spef
report_slack "as routed"
tee -file $reports/hold_paths_routed.rpt -quiet {report_checks -path_delay min -scenes ff -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1}

# SLEW MARGIN
# Extraction reads some long nets up to 40% slower than the global router's estimate, so slew is checked
# again here. Sign-off's extraction reads the same slews as this one, but the hold buffers and reroutes
# below still load routed nets after the check, so a net within 10% of its limit is repaired as well.
set slew_margin 10
set slew_ratio [sta::max_slew_check_slack_limit]

# HOLD TARGET
# Flat timing at the chip reads hold inside a hard block a few ps worse than the block alone, so the
# block keeps 5 ps of hold at FF. The scan hops are timed in functional mode too, so one repair serves
# both modes. Repair estimates the nets that it changes from placement, and their routed wires read
# faster: with the reference register nearest the FF mean, 733 endpoints were repaired to 7 ps and read
# 2.0 ps once routed. Aiming 12 ps above the target instead put in 3,036 buffers, cost 28 ps of setup
# and still read 3.1 ps once routed, at the RAM inputs. The repair therefore aims 7 ps above the
# target, and the stage script (eco_stage.sh) runs it again in rounds, each from the previous round's
# routed and extracted database, while hold reads under the target in either mode: a later round sees
# only the few endpoints that routing left short. The script also runs the stage again with violations
# alone repaired if the router cannot close the target's buffers within the iterations given.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 5.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 7.0}]
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
# In later rounds repair_timing read the few endpoints left short as met once it had tried a buffer
# and taken it out again, since the net then reads from placement, and it added nothing (round 3 of
# the first build with rounds: five endpoints found, 2.8 ps at FF before and after). From round 2 a
# BUFx2 therefore goes straight in front of each endpoint pin under the round goal with at least 30 ps
# of setup at SS, on the extracted parasitics read here. A BUFx2 costs 19 to 21 ps at SS on the routed
# paths, and a 50 ps floor left u_bank2.ras_desc[94]_reg/D at 4.97 ps with 44.5 ps of setup in the
# second development build of release 1.4. The round goal (ECO_ROUND_GOAL, set by eco_stage.sh) lies
# above the target because sign-off's extraction read hold 1.1 ps worse than this stage's in the
# first build with rounds.
set round_goal [expr {[info exists ::env(ECO_ROUND_GOAL)] ? $::env(ECO_ROUND_GOAL) : $hold_target}]
set direct_setup 30.0
set direct_endpoints {}
if {$eco_round > 1} {
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $round_goal -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  # A path end found earlier is not read after another search, so the setup search comes afterwards.
  foreach entry $short {
    lassign $entry name slack
    set setup [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $name] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set setup_slack [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
    set state [expr {$setup_slack >= $direct_setup ? "buffered" : "left, setup too short"}]
    puts [format "round %d endpoint %s hold %.2f ps, setup %.2f ps: %s" $eco_round $name $slack $setup_slack $state]
    if {$setup_slack >= $direct_setup} {
      lappend direct_endpoints $name
    }
  }
}
set repair [expr {[worst_slack -max -scene ss] < 0 || [worst_slack -min -scene ff] < $hold_target
  || $slew_ratio < $slew_margin / 100.0 || [llength $direct_endpoints] > 0}]
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set access_nets {}
if {[info exists ::env(ECO_ACCESS_NETS)]} {
  set stream [open $::env(ECO_ACCESS_NETS)]
  set access_nets [split [string trim [read $stream]] \n]
  close $stream
}

if {!$repair} {
  set report [open $reports/timing.rpt a]
  puts $report "no setup or hold violation, hold above $hold_target ps and slew $slew_margin% under its limit, database saved unchanged"
  close $report
  save_stage eco
} else {
  # Every net's pins as routed, with their cells' master and location.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  proc count_names {names} {
    set counts {}
    foreach name $names {
      dict incr counts $name
    }
    return $counts
  }

  # Cells that are not in the routed database, by master.
  proc added_cells {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![info exists ::routed_cell([$inst getName])] && ![[$inst getMaster] isFiller]} {
        lappend masters [[$inst getMaster] getName]
      }
    }
    return [lsort -stride 2 -index 0 [count_names $masters]]
  }

  # Empty sites of every row, each with its row's orientation and the flavour of the cells on
  # either side, and the number of cells that overlap another.
  proc row_gaps {} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
      set orient([$box yMin]) [$row getOrient]
    }
    set base [lindex [lsort -integer [array names segments]] 0]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set master [[$inst getMaster] getName]
      set flavour [expr {[string match *_SL $master] ? "SL" : ([string match *_L $master] ? "L" : "")}]
      set y [expr {$base + (([$box yMin] - $base) / $height) * $height}]
      for {} {$y < [$box yMax]} {incr y $height} {
        if {[info exists segments($y)]} {
          lappend cells($y) [list [$box xMin] [$box xMax] $flavour]
        }
      }
    }
    set gaps {}
    set overlaps 0
    foreach y [array names segments] {
      set sorted {}
      if {[info exists cells($y)]} {
        set sorted [lsort -integer -index 0 $cells($y)]
      }
      foreach segment $segments($y) {
        lassign $segment start end
        set covered $start
        set left ""
        set seen 0
        foreach cell $sorted {
          lassign $cell x0 x1 flavour
          if {$x1 <= $start || $x0 >= $end} {
            continue
          }
          if {$x0 < $covered && $seen} {
            incr overlaps
          } elseif {$x0 > $covered} {
            lappend gaps [list $y $covered $x0 $left $flavour $orient($y)]
          }
          set covered [expr {max($covered, $x1)}]
          set left $flavour
          set seen 1
        }
        if {$covered < $end} {
          lappend gaps [list $y $covered $end $left "" $orient($y)]
        }
      }
    }
    foreach gap $gaps {
      if {([lindex $gap 2] - [lindex $gap 1]) % $width != 0} {
        error "gap off the site grid: $gap"
      }
    }
    return [list $gaps $overlaps]
  }

  # Fill is put back as routed after legalisation, so it is recorded before it is removed. The gap
  # fill below assumes that every site of the routed database is taken.
  lassign [row_gaps] gaps overlaps
  if {[llength $gaps] > 0 || $overlaps > 0} {
    error "routed database has [llength $gaps] empty gaps and $overlaps overlaps in its rows"
  }
  set routed_fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend routed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set routed_pins([$net getName]) [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    set routed_cell([$inst getName]) [cell_state $inst]
  }

  # ROUTING LAYERS
  set_routing_layers -signal [join $layers(signal) -] -clock M6-M7
  foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # REPAIR ON EXTRACTED PARASITICS
  # Unchanged nets keep their extracted parasitics, and a net that repair changes is estimated again
  # from placement until it is routed.
  on_one_thread global_route -start_incremental
  est::set_parasitics_src placement
  repair_design -slew_margin $slew_margin
  puts "cells added by design repair: [added_cells]"
  repair_timing -setup -setup_margin 0
  puts "cells added by setup repair: [added_cells]"
  if {$eco_round == 1} {
    repair_timing -hold -hold_margin $hold_margin
  } else {
    set index 0
    foreach name $direct_endpoints {
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "endpoint $name has no pin in the database"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "endpoint $name has no shape to place its hold buffer at"
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_net -of_objects $pin]] \
        -load_pins [list $pin] -location [list [um $x] [um $y]] \
        -buffer_name eco${eco_round}_hold_$index -net_name eco${eco_round}_hold_net_$index
      incr index
    }
  }
  puts "cells added by setup and hold repair: [added_cells]"

  # LEGALISATION
  # Cells that repair left alone are locked, so only new and resized cells move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed_cell($name)] && $routed_cell($name) eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # FILL
  # The routed wires were drawn around the decap's own M1 shapes, so the routed fill goes back
  # unchanged wherever it clears every new, resized or moved cell and that cell's padding. Only
  # plain fill goes into the gaps left over, because new decap would put M1 under routed wires.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach name $kit_rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      set padded($name) 1
    }
  }
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed_cell($name)]} {
      if {$routed_cell($name) eq [cell_state $inst]} {
        continue
      }
      if {[lindex $routed_cell($name) 0] ne [[$inst getMaster] getName]} {
        incr resized
      } else {
        incr moved
      }
    }
    set padding 0
    if {[info exists padded([[$inst getMaster] getName])]} {
      set padding [expr {$kit_rules(padding_sites) * $site_width}]
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      lappend keepout($y) [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
    }
  }
  set restored 0
  set dropped {}
  foreach entry $routed_fill {
    lassign $entry name master_name x y orient status
    if {![info exists fill_master($master_name)]} {
      set fill_master($master_name) [[ord::get_db] findMaster $master_name]
    }
    set master $fill_master($master_name)
    set clear 1
    if {[info exists keepout($y)]} {
      foreach span $keepout($y) {
        if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend dropped $master_name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne [list $x $y]} {
      error "fill $name placed at [$inst getLocation] instead of $x $y"
    }
    incr restored
  }

  # The placer keeps the cells that it read for the legalisation above, so filler_placement would
  # not see the fill put back since and would cover it. The gaps are filled here instead.
  set gaps [lindex [row_gaps] 0]
  set added_fill 0
  foreach gap $gaps {
    lassign $gap y x end left right orient
    set flavour [expr {$left ne "" ? $left : ($right ne "" ? $right : "L")}]
    while {$x < $end} {
      set name [expr {$end - $x >= 2 * $site_width ? "FILLER" : "FILLERxp5"}]
      set fill_name [expr {$eco_round == 1 ? "ECO_FILL_$added_fill" : "ECO${eco_round}_FILL_$added_fill"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour] $fill_name]
      if {$inst eq "NULL"} {
        error "fill cell $fill_name could not be created"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr added_fill
    }
  }
  lassign [row_gaps] gaps overlaps
  if {[llength $gaps] > 0 || $overlaps > 0} {
    error "fill left [llength $gaps] gaps and $overlaps overlaps"
  }
  set_placement_padding -masters [array names padded] -left 0 -right 0
  check_placement -verbose
  global_connect

  # CHANGED NETS
  # Repair can leave a net with the pins that it had as routed and no wire: a buffer that it tried
  # on the net and took out again takes the net's wire with it. Such a net is routed again too, and
  # one of its pins is connected again so that the global router gives it a guide.
  set changed {}
  set bared {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![info exists routed_pins($name)] || $routed_pins($name) ne [net_pins $net]} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {$terms >= 2 && [$net getWire] eq "NULL"} {
      lappend changed $name
      lappend bared $name
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    } elseif {$name in $access_nets} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  set report [open $reports/timing.rpt a]
  puts $report "cells added by master"
  foreach {master count} [added_cells] {
    puts $report [format "  %-28s %5d" $master $count]
  }
  puts $report "cells resized $resized, moved $moved, nets rerouted [llength $changed] (session $attempt, [llength $access_nets] for pin access)"
  puts $report "fill cells kept $restored of [llength $routed_fill], removed [llength $dropped], plain fill added $added_fill"
  foreach {master count} [lsort -stride 2 -index 0 [count_names $dropped]] {
    puts $report [format "  removed %-20s %5d" $master $count]
  }
  close $report

  on_one_thread global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
    error "global route left overflow: $reports/congestion_eco.rpt"
  }
  # A net that the global router took up again may have lost its wire there as well.
  foreach name $changed {
    set rerouted($name) 1
  }
  set late {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![info exists rerouted($name)] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend late $name
      lappend changed $name
      lappend bared $name
    }
  }
  if {[llength $late] > 0} {
    puts "nets without wire after the global route: [llength $late] $late"
    on_one_thread global_route -start_incremental
    foreach name $late {
      set net [$block findNet $name]
      if {[llength [$net getGuides]] == 0} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    on_one_thread global_route -end_incremental
  }
  set report [open $reports/timing.rpt a]
  puts $report "nets with their routed pins but no wire after repair: [llength $bared] [lsort $bared]"
  close $report
  # GUIDES
  # Every net keeps its guide. The router then also assigns tracks to the nets that it does not have
  # to route, which costs a few minutes, but where it rips up an unchanged wire beside a new cell or a
  # rerouted net it can route that net again. With the guides of the changed nets alone, rerouting a
  # scan_en net for pin access left 52 violations among its neighbours after 20 iterations; with
  # every guide kept, the same repair routed to 0, and setup as routed was unchanged.
  set unguided {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
  }

  # DETAILED ROUTE
  # The router can stop with DRT-1231 on a pin beside a new cell whose own net was not touched. A
  # second route in the same session then left about a thousand nets without wire, so the stage
  # starts again in a session of its own, from the routed database, with the nets of those pins
  # rerouted as well (ECO_ACCESS_NETS), three sessions at most. This session ends with status 3 and
  # names the next in next_session.txt, and the stage script starts it.
  set failed [catch {tee -file $out/route_$attempt.log [list detailed_route -output_drc $reports/drc.rpt \
    -output_maze $out/maze.log -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1]} message]
  if {$failed} {
    set log [read [set stream [open $out/route_$attempt.log]]]
    close $stream
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || $pins eq ""} {
      error "detailed route failed: $message"
    }
    set names $access_nets
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route failed on $pin, which has no net in the database"
      }
      puts "no access point on $pin, whose net [[$iterm getNet] getName] is rerouted in the next session"
      lappend names [[$iterm getNet] getName]
    }
    set list_file $out/access_nets_$attempt.txt
    set stream [open $list_file w]
    puts $stream [join [lsort -unique $names] \n]
    close $stream
    # The stage script starts the next session once this one has ended, so that the two never hold
    # a routed database in memory at once (19 GB each, beside the other configuration's ECO).
    set stream [open $out/next_session.txt w]
    puts $stream "$list_file [expr {$attempt + 1}]"
    close $stream
    puts "detailed route stopped on pins without access points: session [expr {$attempt + 1}] follows"
    exit 3
  }

  if {![design_is_routed -verbose]} {
    error "nets left without a complete wire, named in the ODB-0232 warnings above"
  }
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "$markers router violations left, see $reports/drc.rpt"
  }

  # TIMING AFTER REPAIR
  save_stage eco
  extract_and_read $build/eco/par.odb $out/par.spef
  report_slack "after repair"
}

tee -file $reports/hold_paths.rpt -quiet {report_checks -path_delay min -scenes ff -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1}
tee -file $reports/paths.rpt -quiet {report_checks -path_delay max -scenes ss -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}

# SHIFT MODE
# The shift constraints need a session of their own, so hold in shift mode is read by a second
# run on the saved database, at the fast corner alone.
set check [open $out/shift_hold.tcl w]
puts $check "source flow/lib/flow.tcl
source flow/par/setup.tcl
load_stage eco FF
set ::clock_tree_built 1
read_spef $out/par.spef
read_constraints shift
read_spef $out/par.spef
set report \[open $reports/timing.rpt a\]
puts \$report \"shift mode\"
puts \$report \[format {  hold FF   WNS %7.1f  TNS %8.1f} \[worst_slack -min\] \[total_negative_slack -min\]\]
close \$report
tee -file $reports/timing.rpt -append -quiet {report_checks -path_delay min -slack_max 0 -group_path_count 100 \\
  -endpoint_path_count 1 -format end -digits 1}
tee -file $reports/shift_hold_paths.rpt -quiet {report_checks -path_delay min -group_path_count 10 \\
  -endpoint_path_count 1 -format full_clock_expanded -digits 1}"
close $check
exec openroad -exit -no_init -threads 4 $out/shift_hold.tcl >& $out/shift_hold.log

# HOLD AFTER THE STAGE
# Both modes' worst hold at FF, for the stage script's rounds. The shift figure is the last one that
# the shift session wrote; a missing one stops the stage.
set func_hold [worst_slack -min -scene ff]
set stream [open $reports/timing.rpt]
set shift_hold ""
set in_shift 0
foreach line [split [read $stream] \n] {
  if {$line eq "shift mode"} {
    set in_shift 1
  } elseif {$in_shift && [regexp {^  hold FF +WNS +(-?[0-9.]+)} $line - value]} {
    set shift_hold $value
    set in_shift 0
  }
}
close $stream
if {$shift_hold eq ""} {
  error "no shift-mode hold figure in $reports/timing.rpt, see $out/shift_hold.log"
}
set stream [open $out/hold.txt w]
puts $stream [format "func %.2f\nshift %.2f" $func_hold $shift_hold]
close $stream
