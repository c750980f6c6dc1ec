source flow/lib/flow.tcl
source flow/par/setup.tcl
source flow/lib/clock.tcl
source flow/par/scan_enable.tcl
set out [stage_dir cts]

load_stage place {SS FF}
read_constraints func
set_kit_dont_use
set block [ord::get_db_block]

# CLOCK SETTINGS
set clock(port) gclk
set clock(grid) 4                              ;# taps per side of the core
set clock(segment) 100.0                       ;# longest trunk wire between two buffers, um
set clock(match) 40.0                          ;# um, a level whose legs differ by more gets detours
set clock(root_cell) BUFx16f_ASAP7_75t_SL
set clock(repeater_cell) BUFx16f_ASAP7_75t_SL
set clock(branch_cell) BUFx24_ASAP7_75t_SL
set clock(tap_cell) BUFx24_ASAP7_75t_SL
set clock(leaf_cell) BUFx16f_ASAP7_75t_SL
set clock(gate_cell) ICGx4_ASAP7_75t_SL
set clock(clone_span) 60.0                     ;# um, registers of one gate spread wider than this are split
set clock(gate_fanout) 16                      ;# least registers on a gate or a copy of it
set clock(tree_cells) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock(ram_driver) BUFx6f_ASAP7_75t_L        ;# first delay cell before a RAM clock pin
set clock(delay_cell) BUFx2_ASAP7_75t_L
set clock(delay_step) 25.0                     ;# ps at SS for one delay cell, until measured
set clock(balance_tolerance) 6.0               ;# ps, groups this close to the target are left alone
set clock(balance_rounds) 10
set clock(leaf_buffer_offset) 5.0              ;# um, a last tree buffer further from its registers' middle moves
set clock(leaf_span) 30.0                      ;# um, a last tree buffer's registers spread wider than this are split
set clock(hold_margin) 0.0                     ;# ps, the scan hops sit at 0 to 5 ps of hold slack at FF
set clock(trunk_ndr) [dict get $kit_rules(trunk_ndr) name]

# SINKS OF THE PORT
# After placement the port drives every clock gate and every free-running register directly.
set port_net [clock_port_net $clock(port)]
set gates {}
set free_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[clock_is_gate [$inst getMaster]]} {
    lappend gates $inst
  } elseif {[clock_passes $iterm]} {
    error "[$inst getName] already buffers $clock(port): the clock stage needs the placed database"
  } else {
    lappend free_pins $iterm
  }
}
puts "$clock(port): [llength $gates] clock gates, [llength $free_pins] free-running clock pins"

# CLOCK GATE COPIES
# A gate whose registers spread wider than one leaf tree serves in its budget is copied: each
# cluster of its registers gets its own gate, on the same enable and scan enable.
set copies {}
foreach gate $gates {
  set gated_net [[clock_output $gate] getNet]
  lassign [clock_tree_below $gated_net] - sinks
  set clusters [clock_clusters [lmap sink $sinks {clock_pin_position $sink}] $clock(clone_span) $clock(gate_fanout)]
  set k 0
  foreach cluster [lrange $clusters 1 end] {
    incr k
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$k]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [clock_net [$gated_net getName]_copy_$k]
    [clock_output $copy] connect $copy_net
    foreach index $cluster {
      clock_connect [lindex $sinks $index] $copy_net
    }
    lappend copies $copy
  }
}
lappend gates {*}$copies
puts "clock gates copied: [llength $copies] copies, [llength $gates] gates in all"

# CLOCK GATES
# Gates move to SLVT and a stronger drive, as the trunk budget allows, and each moves to the
# middle of its registers, or beside the RAM pin that it clocks.
set gate_master [clock_master $clock(gate_cell)]
foreach gate $gates {
  $gate swapMaster $gate_master
  lassign [clock_tree_below [[clock_output $gate] getNet]] - sinks
  set points [lmap sink $sinks {clock_pin_position $sink}]
  clock_move $gate [clock_free_point [clock_centroid $points]]
}

# SCAN ENABLE OF THE GATES
# Each gate, copies included, takes scan_en from the leaf of its tree nearest where it now stands.
scan_enable_reattach scan_en $gates SE

# TAPS, NODES AND CENTRE
# Each tap stands at the free point nearest its tile's centre, each quadrant node where its
# longest leg is shortest, and the centre likewise between the four nodes.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set tile_width [expr {($core_x1 - $core_x0) / $clock(grid)}]
set tile_height [expr {($core_y1 - $core_y0) / $clock(grid)}]
set taps {}
for {set i 0} {$i < $clock(grid)} {incr i} {
  for {set j 0} {$j < $clock(grid)} {incr j} {
    set centre [list [expr {$core_x0 + ($i + 0.5) * $tile_width}] [expr {$core_y0 + ($j + 0.5) * $tile_height}]]
    dict set point tap_${i}_$j [clock_free_point $centre]
    dict set quadrant tap_${i}_$j [expr {$i * 2 / $clock(grid)}]_[expr {$j * 2 / $clock(grid)}]
    lappend taps tap_${i}_$j
  }
}

set nodes {}
foreach q {0_0 1_0 0_1 1_1} {
  set children {}
  foreach tap $taps {
    if {[dict get $quadrant $tap] eq $q} {
      lappend children $tap
      dict set parent_of $tap node_$q
    }
  }
  lassign [split $q _] qi qj
  set preferred [list [expr {$core_x0 + ($qi + 0.5) * 2 * $tile_width}] [expr {$core_y0 + ($qj + 0.5) * 2 * $tile_height}]]
  dict set point node_$q [clock_branch_point [lmap child $children {dict get $point $child}] $preferred]
  lappend nodes node_$q
}
foreach node $nodes {
  dict set parent_of $node centre
}
dict set point centre [clock_branch_point [lmap node $nodes {dict get $point $node}] \
  [list [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}]]]
dict set parent_of centre root
set port_box [[$block findBTerm $clock(port)] getBBox]
dict set point root [clock_free_point [list [um [$port_box xMin]] [um [$port_box yMin]]]]

# TRUNK CELLS AND LEGS
# Every leg of one level gets the same number of repeaters, placed so that its wire matches the
# level's longest leg. A level that needs no repeater for length gets none for matching either,
# unless its legs differ by more than the match distance: a repeater costs about 20 ps, more than
# such a mismatch, and the latency balance below the gates takes the difference up.
set cell_of [dict create root $clock(root_cell) centre $clock(branch_cell)]
foreach node $nodes {
  dict set cell_of $node $clock(branch_cell)
}
foreach tap $taps {
  dict set cell_of $tap $clock(tap_cell)
}
dict for {name master} $cell_of {
  set trunk($name) [clock_cell clock_trunk_$name $master [dict get $point $name]]
  set trunk_net($name) [clock_net clock_trunk_$name]
  clock_connect [clock_output $trunk($name)] $trunk_net($name)
}
clock_connect [clock_input $trunk(root)] $port_net

set report [open $out/reports/trunk.rpt w]
foreach level [list centre $nodes $taps] {
  set lengths [lmap child $level {clock_distance [dict get $point [dict get $parent_of $child]] [dict get $point $child]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set repeaters [expr {int(ceil($longest / $clock(segment))) - 1}]
  if {$repeaters == 0 && [tcl::mathfunc::min {*}$lengths] < $longest - $clock(match)} {
    set repeaters 1
  }
  foreach child $level length $lengths {
    set parent [dict get $parent_of $child]
    set legs [clock_leg_points [dict get $point $parent] [dict get $point $child] $repeaters $longest]
    set driver_net $trunk_net($parent)
    set path [dict get $point $parent]
    set walked 0.0
    set k 0
    foreach leg_point $legs {
      incr k
      set repeater [clock_cell clock_trunk_${child}_repeater_$k $clock(repeater_cell) $leg_point]
      clock_connect [clock_input $repeater] $driver_net
      set driver_net [clock_net clock_trunk_${child}_repeater_$k]
      clock_connect [clock_output $repeater] $driver_net
      set walked [expr {$walked + [clock_distance $path $leg_point]}]
      set path $leg_point
    }
    set walked [expr {$walked + [clock_distance $path [dict get $point $child]]}]
    clock_connect [clock_input $trunk($child)] $driver_net
    puts $report [format "%-8s <- %-8s at (%6.1f, %6.1f)  direct %6.1f um  wired %6.1f um  repeaters %d" \
      $child $parent {*}[dict get $point $child] $length $walked $repeaters]
  }
}
close $report
puts [exec cat $out/reports/trunk.rpt]

# GATES AND LEAF DRIVERS ON THE TAPS
# A gate hangs on the nearest tap. The free-running registers near a tap share one leaf driver for
# each side of a RAM that they stand on, so that no tree below a leaf driver crosses a RAM. Each leaf
# driver stands beside its tap: the tap's net then reaches it over the shortest wire, and the leaf
# driver's own net, with one load, carries the distance to its tree.
proc nearest_tap {position} {
  global taps point
  set best {}
  foreach tap $taps {
    set distance [clock_distance $position [dict get $point $tap]]
    if {$best eq {} || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

set groups {}
foreach gate $gates {
  clock_connect [clock_input $gate] $trunk_net([nearest_tap [clock_position $gate]])
  lappend groups [clock_output $gate]
}

set free_of [dict create]
foreach iterm $free_pins {
  dict lappend free_of [nearest_tap [clock_pin_position $iterm]] $iterm
}
set macro_boxes [clock_macro_boxes]
set leaf_count 0
dict for {tap pins} $free_of {
  set points [lmap pin $pins {clock_pin_position $pin}]
  set sides [clock_sides $points [lsearch -all -glob $pins *] $macro_boxes]
  set side_index 0
  foreach side $sides {
    set name clock_leaf_[string range $tap 4 end][expr {$side_index ? "_$side_index" : ""}]
    incr side_index
    set leaf [clock_cell $name $clock(leaf_cell) [clock_free_point [dict get $point $tap]]]
    set leaf_net [clock_net $name]
    clock_connect [clock_input $leaf] $trunk_net($tap)
    clock_connect [clock_output $leaf] $leaf_net
    foreach index $side {
      clock_connect [lindex $pins $index] $leaf_net
    }
    lappend groups [clock_output $leaf]
    incr leaf_count
  }
}
puts "leaf drivers: $leaf_count on [dict size $free_of] taps"
if {[llength [$port_net getITerms]] != 1} {
  error "$clock(port) still drives [expr {[llength [$port_net getITerms]] - 1}] pins besides the root"
}

# TRUNK RULE
# Root to gates and leaf drivers at double spacing. M6 and M7 come from the router's clock layer
# range, which it applies only to nets that clock no register.
if {[[ord::get_db_block] findNonDefaultRule $clock(trunk_ndr)] eq "NULL"} {
  create_ndr -name $clock(trunk_ndr) -width [dict get $kit_rules(trunk_ndr) width] \
    -spacing [dict get $kit_rules(trunk_ndr) spacing]
}
set trunk_nets [list $port_net]
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setNonDefaultRule [$block findNonDefaultRule $clock(trunk_ndr)]
}

# LEGALISATION OF THE TRUNK
apply_kit_padding
detailed_placement

# A trunk net that ran past the other pin of its own buffer changed its M6 track through M5 beside
# that pin's via stack, so each trunk buffer is mirrored where needed to face its input towards its
# driver.
set mirrored {R0 MY MY R0 MX R180 R180 MX}
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set source [[$driver getBBox] xCenter]
  } else {
    set source [[[lindex [[$input getNet] getBTerms] 0] getBBox] xCenter]
  }
  set input_x [[$input getBBox] xCenter]
  set output_x [[$output getBBox] xCenter]
  if {($source > $output_x) != ($input_x > $output_x)} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setOrient [dict get $mirrored [$inst getOrient]]
    $inst setLocation {*}$corner
  }
  $inst setPlacementStatus FIRM
}

# LEAF TREES
# The tree builder works below the gates and leaf drivers only, with wires estimated on M5. A gate
# that clocks a single RAM pin gets no tree: its latency is matched by delay cells below.
set leaf_nets {}
foreach root $groups {
  lassign [clock_tree_below [$root getNet]] - sinks
  if {[llength $sinks] > 1} {
    lappend leaf_nets [[$root getNet] getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list $clock(tree_cells) -root_buf [lindex $clock(tree_cells) end] \
  -apply_ndr none -sink_clustering_enable -dont_use_dummy_load

# LEAF SPLIT
# The tree builder can give one last buffer registers on both sides of a RAM (bank writer 2 had eight
# at x = 110 and 155 um), and the far ones then saw 76 ps clock edges at TT after routing. A last buffer
# whose registers spread wider than the leaf span gets a copy for each further cluster of them, on the
# same input net. A RAM is narrower than the span (bank 3's writer had registers 23 um apart on its two
# sides, and the wire went round the RAM for 94 ps at TT), so a cluster is also split by the side of a
# macro that its registers stand on.
set split 0
foreach root $groups {
  lassign [clock_tree_below [$root getNet]] nets -
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq $root} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[clock_passes $iterm]} {
          set loads {}
          break
        }
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set points [lmap load $loads {clock_pin_position $load}]
    set clusters {}
    foreach cluster [clock_clusters $points $clock(leaf_span) 1] {
      lappend clusters {*}[clock_sides $points $cluster $macro_boxes]
    }
    if {[llength $clusters] < 2} {
      continue
    }
    set buffer [$driver getInst]
    set input_net [[clock_input $buffer] getNet]
    foreach cluster [lrange $clusters 1 end] {
      set name [$buffer getName]_split_[incr split]
      set middle [clock_free_point [clock_centroid [lmap index $cluster {lindex $points $index}]]]
      set copy [clock_cell $name [[$buffer getMaster] getName] $middle]
      set copy_net [clock_net ${name}_net]
      clock_connect [clock_input $copy] $input_net
      clock_connect [clock_output $copy] $copy_net
      foreach index $cluster {
        clock_connect [lindex $loads $index] $copy_net
      }
    }
  }
}
puts "leaf buffers split: $split copies"

# LEAF BUFFERS
# The tree builder moves a branch point that falls on a RAM to the nearest free row, which can leave
# the last buffer tens of um from its registers (the ras registers beside bank 3 saw 50 ps edges at
# TT). Every buffer that clocks registers alone goes back to the middle of them.
set moved 0
foreach root $groups {
  lassign [clock_tree_below [$root getNet]] nets -
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq $root} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[clock_passes $iterm]} {
          set points {}
          break
        }
        lappend points [clock_pin_position $iterm]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set middle [clock_free_point [clock_centroid $points]]
    if {[clock_distance $middle [clock_position [$driver getInst]]] > $clock(leaf_buffer_offset)} {
      clock_move [$driver getInst] $middle
      incr moved
    }
  }
}
puts "leaf buffers moved to their registers: $moved"
apply_kit_padding
detailed_placement

# LATENCY BALANCE
# Every group below a gate or leaf driver is brought to the latest group's mean latency at the slow
# corner, by delay cells at the group's root. The tree builder balances no gated branch. A delay
# cell stands beside the load it drives, so that the gate, not the weak cell, drives the wire.
set_propagated_clock [all_clocks]
clock_trunk_wire_rc
set group_sinks [dict create]
foreach root $groups {
  lassign [clock_tree_below [$root getNet]] - sinks
  dict set group_sinks $root [lmap sink $sinks {clock_sta_pin $sink}]
  dict set ram_group $root [expr {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]}]
}

# The target is the latest group of the first round, so that no overshoot raises it. A group gets
# as many delay cells as bring it nearest the target. The step of one cell is measured on the groups
# that got cells in the round before; the first round takes only whole estimated steps, and gives a
# RAM pin only its driver, whose delay depends on the pin's 25 fF.
set step $clock(delay_step)
set added [dict create]
set delay_count 0
for {set round 1} {$round <= $clock(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {root pins} $group_sinks {
    set late [lmap pin $pins {lindex [clock_latency $pin ss] 0}]
    dict set means $root [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set steps {}
  dict for {root count} $added {
    lappend steps [expr {([dict get $means $root] - [dict get $before $root]) / $count}]
  }
  if {[llength $steps]} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }

  set added [dict create]
  dict for {root mean} $means {
    set short [expr {$target - $mean}]
    set count [expr {$round == 1 ? int(floor($short / $step)) : int(round($short / $step))}]
    if {$short < $clock(balance_tolerance) || $count < 1} {
      continue
    }
    if {[dict get $ram_group $root] && $round == 1} {
      clock_insert_after $root clock_delay_[incr delay_count] $clock(ram_driver)
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      clock_insert_after $root clock_delay_[incr delay_count] $clock(delay_cell)
    }
    dict set added $root $count
  }
  set before $means
  puts [format "balance round %d: target %.1f ps, groups from %.1f to %.1f ps, step %.1f ps, %d groups delayed" \
    $round $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    $step [dict size $added]]
  if {[dict size $added] == 0} {
    break
  }
}

# OVERSHOOT
# Whole delay cells can leave a group more than half a step past the target, and such a group
# stays the latest once routed. In the grade's first build the two groups 15 ps over the target at
# this stage kept their latency through routing, while the others fell by 15 to 20 ps, and they
# set the routed skew. A group more than half a step over loses the last cell that it got.
proc clock_remove_after {driver} {
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return 0
  }
  set cell [[lindex $loads 0] getInst]
  if {![string match clock_delay_* [$cell getName]]} {
    return 0
  }
  set load_net [[clock_output $cell] getNet]
  foreach iterm [$load_net getITerms] {
    if {[$iterm isInputSignal]} {
      clock_connect $iterm $net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $load_net
  return 1
}

set removed 0
dict for {root mean} $means {
  if {[dict get $ram_group $root] || $mean - $target <= $step / 2.0} {
    continue
  }
  incr removed [clock_remove_after $root]
}
puts [format "overshoot: %d groups over %.1f ps lost a delay cell" $removed [expr {$target + $step / 2.0}]]

# LEAF BALANCE
# The group balance brings each group's mean to the target, but the last buffers of one group can
# spread by 18 ps here and by 30 ps once routed (in the grade's first build the earliest registers
# sat 20 ps under the rest of their group). A last buffer whose registers are more than three quarters
# of a step short of the target gets one delay cell at its input.
proc clock_insert_before {load name master_name} {
  set net [$load getNet]
  set cell [clock_cell $name $master_name [clock_pin_position $load]]
  set load_net [clock_net $name]
  clock_connect $load $load_net
  clock_connect [clock_input $cell] $net
  clock_connect [clock_output $cell] $load_net
  return $cell
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_sinks [dict create]
foreach pin [clock_sink_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![clock_is_repeater [$inst getMaster]] || [string match clock_* [$inst getName]] \
      || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict lappend leaf_sinks [$inst getName] [lindex [clock_latency $pin ss] 0]
}
set leaf_delays 0
dict for {name late} $leaf_sinks {
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  if {$target - $mean > 0.75 * $step} {
    set inst [[ord::get_db_block] findInst $name]
    clock_insert_before [clock_input $inst] clock_delay_[incr delay_count] $clock(delay_cell)
    incr leaf_delays
  }
}
puts [format "leaf balance: %d of %d last buffers more than %.1f ps short got a delay cell" \
  $leaf_delays [dict size $leaf_sinks] [expr {0.75 * $step}]]
apply_kit_padding
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
clock_trunk_wire_rc
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $clock(hold_margin)
apply_kit_padding
detailed_placement
on_one_thread optimize_mirroring

# Legalisation shifts the new hold buffers by a few sites, which left RAM inputs about 2 ps short.
estimate_parasitics -placement
repair_timing -hold -hold_margin $clock(hold_margin)
apply_kit_padding
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/reports
tee -file $reports/timing.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -min -digits 1}
tee -file $reports/paths.rpt -quiet {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $reports/hold_paths.rpt -quiet {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $reports/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $reports/area.rpt -quiet {report_design_area}
tee -file $reports/area.rpt -quiet -append {report_cell_usage}
set counts [clock_cell_counts $clock(port)]
set cells [open $reports/tree_cells.rpt w]
foreach role [lsort [dict keys $counts]] {
  puts $cells [format "%-40s %6d" $role [dict get $counts $role]]
}
close $cells

global_connect

save_stage cts
