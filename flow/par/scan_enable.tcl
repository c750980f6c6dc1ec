# SCAN ENABLE TREE
# scan_en reaches every scan flop's SE pin and every clock gate's SE pin, over 21,000 loads. Left to
# repair_design it became a chain: 45 buffers from the pin to the last SE pin, 2,646 ps at SS against the
# shift constraints' bound of 2,500 ps, and 13 SE pins hung on the port itself. The tree is built here
# instead, before repair: the loads are split in halves across the longer side of their bounding box
# until each group fits a leaf buffer, and the buffers of each level are grouped the same way, so every
# SE pin sits the same number of buffers below the port. The levels end in one root buffer, a buffer
# beside the pin drives it, and the port drives nothing else. Each buffer starts at its loads' centroid; legalisation moves it onto
# the rows. repair_design, which runs next with scan_en free, resizes or buffers any net of the tree that
# still breaks a slew or capacitance limit.

proc scan_enable_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $fanout items, each item {iterm x y}, by halving across the longer side.
proc scan_enable_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_enable_groups [lrange $sorted $half end] $fanout]]
}

proc scan_enable_buffer {name master net point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "scan enable tree: instance $name already exists"
  }
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block $name]
  if {$out eq "NULL"} {
    error "scan enable tree: net $name already exists"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  return [list $inst $out]
}

proc scan_enable_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan enable tree: [$inst getName] has no input"
}

# Builds the tree on the port's net; returns the number of buffers a level, from the leaves up.
proc scan_enable_tree {port leaf_fanout node_fanout leaf_master_name node_master_name} {
  set block [ord::get_db_block]
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    error "scan enable tree: net $port not found"
  }
  set leaf_master [[ord::get_db] findMaster $leaf_master_name]
  set node_master [[ord::get_db] findMaster $node_master_name]
  if {$leaf_master eq "NULL" || $node_master eq "NULL"} {
    error "scan enable tree: $leaf_master_name or $node_master_name not found"
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      error "scan enable tree: $port has a driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] besides the port"
    }
    lappend items [list $iterm {*}[scan_enable_point $iterm]]
  }
  if {[llength $items] == 0} {
    error "scan enable tree: $port has no loads"
  }
  set counts {}
  set level 0
  set fanout $leaf_fanout
  set master $leaf_master
  while {[llength $items] > 1} {
    set next {}
    set k 0
    foreach group [scan_enable_groups $items $fanout] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]]
      lassign [scan_enable_buffer ${port}_tree_${level}_$k $master $net $point] inst out
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $out
      }
      lappend next [list [scan_enable_input $inst] {*}$point]
      incr k
    }
    lappend counts $k
    set items $next
    incr level
    set fanout $node_fanout
    set master $node_master
  }
  # The port buffer, at the pin, drives the root.
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$bpin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [scan_enable_buffer ${port}_port $node_master $net [list $x $y]] inst out
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $out
  }
  lappend counts 1
  puts "scan enable tree: buffers a level from the leaves up: [join $counts {, }]"
  return $counts
}

# The clock stage copies clock gates and moves every gate to the middle of its registers, which can
# be far from the leaf that placement gave its SE pin: the copies of one gate shared that leaf, and a
# routed leaf with 21 far copies reached 453 ps of slew at SS against the 320 ps limit. Each SE pin of
# the named cells that hangs on a leaf moves to the nearest leaf buffer's net.
proc scan_enable_reattach {port insts pin} {
  set block [ord::get_db_block]
  set leaves {}
  for {set k 0} {[set leaf [$block findInst ${port}_tree_0_$k]] ne "NULL"} {incr k} {
    set box [$leaf getBBox]
    set output [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$output getNet]]
  }
  if {[llength $leaves] == 0} {
    error "scan enable tree: no leaf buffer ${port}_tree_0_0"
  }
  set moved 0
  set kept 0
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${port}_tree_0_* [$net getName]]} {
      continue
    }
    lassign [scan_enable_point $iterm] x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf lx ly leaf_net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_net]
      }
    }
    set target [lindex $best 1]
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    } else {
      incr kept
    }
  }
  puts "scan enable tree: $moved $pin pins moved to the nearest leaf, $kept already on it"
  return $moved
}
