# FREE POINTS
# Clock cells go only where rows exist, so a point is free when it lies in a row segment and
# at least a margin away from the segment's ends, where the taps stand.

proc clock_rows {} {
  global clock_row_boxes
  if {![info exists clock_row_boxes]} {
    set clock_row_boxes {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend clock_row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $clock_row_boxes
}

proc clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_free_point {point {margin 1.0}} {
  lassign $point x y
  set best {}
  set best_distance Inf
  foreach row [clock_rows] {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < 2 * $margin} {
      continue
    }
    set free_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set free_y [expr {($y0 + $y1) / 2.0}]
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $free_x $free_y]
    }
  }
  return $best
}

# Free points on a grid of about step um inside a box.
proc clock_candidates {box step {margin 1.0}} {
  lassign $box bx0 by0 bx1 by1
  set points {}
  set last_y -Inf
  foreach row [lsort -real -index 1 [clock_rows]] {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y < $by0 || $y > $by1} {
      continue
    }
    if {$y != $last_y && $y - $last_y < $step} {
      continue
    }
    set last_y $y
    set from [expr {max($bx0, $x0 + $margin)}]
    set to [expr {min($bx1, $x1 - $margin)}]
    for {set x $from} {$x <= $to} {set x [expr {$x + $step}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# The free point whose longest leg to the given points is shortest, then whose legs are shortest
# in sum, then nearest to the preferred point.
proc clock_branch_point {points preferred} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set best {}
  set best_key {}
  foreach candidate [clock_candidates $box 0.5] {
    set legs [lmap point $points {clock_distance $candidate $point}]
    set key [list [format %.1f [tcl::mathfunc::max {*}$legs]] [format %.1f [tcl::mathop::+ {*}$legs]] \
      [clock_distance $candidate $preferred]]
    if {$best eq {} || [clock_key_less $key $best_key]} {
      set best $candidate
      set best_key $key
    }
  }
  if {$best eq {}} {
    error "no free point between [join $points {, }]"
  }
  return $best
}

proc clock_key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# Repeater points for a leg from one point to another whose path through them is the given length.
# A leg shorter than that is matched by a detour: its repeaters step out of the straight path.
proc clock_leg_points {from to count length} {
  set points {}
  set start $from
  set remaining $length
  for {set k $count} {$k > 0} {incr k -1} {
    set step [expr {$remaining / ($k + 1.0)}]
    set reach [expr {$remaining - [clock_distance $start $to]}]
    set box [list [expr {min([lindex $start 0], [lindex $to 0]) - $reach / 2 - 1}] \
      [expr {min([lindex $start 1], [lindex $to 1]) - $reach / 2 - 1}] \
      [expr {max([lindex $start 0], [lindex $to 0]) + $reach / 2 + 1}] \
      [expr {max([lindex $start 1], [lindex $to 1]) + $reach / 2 + 1}]]
    set best {}
    set best_error Inf
    foreach candidate [clock_candidates $box 0.5] {
      set first [clock_distance $start $candidate]
      set rest [clock_distance $candidate $to]
      set error [expr {4 * abs($first + $rest - $remaining) + abs($first - $step)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq {}} {
      error "no free point for a repeater between $start and $to"
    }
    lappend points $best
    set remaining [expr {$remaining - [clock_distance $start $best]}]
    set start $best
  }
  return $points
}

# CELLS AND NETS

proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name not found"
  }
  return $master
}

# A cell centred on a point; legalisation moves it onto the site grid later.
proc clock_cell {name master_name point} {
  set master [clock_master $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "instance $name already exists"
  }
  clock_move $inst $point
  return $inst
}

proc clock_move {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name already exists"
  }
  $net setSigType CLOCK
  return $net
}

proc clock_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc clock_position {inst} {
  set box [$inst getBBox]
  return [list [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}] \
    [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]]
}

proc clock_pin_position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}] \
    [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]]
}

# A buffer right after a driver: it takes over every load of the driver's net, so that cells added
# later to the same driver stand in front of it. Placed beside the loads, the wire stays with the driver.
proc clock_insert_after {driver name master_name} {
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set cell [clock_cell $name $master_name [clock_load_position $net]]
  set load_net [clock_net $name]
  foreach load $loads {
    clock_connect $load $load_net
  }
  clock_connect [clock_input $cell] $net
  clock_connect [clock_output $cell] $load_net
  return $cell
}

# The free point nearest the middle of a net's loads.
proc clock_load_position {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [clock_pin_position $iterm]
    }
  }
  return [clock_free_point [clock_centroid $points]]
}

proc clock_centroid {points} {
  set count [llength $points]
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The clock input: CLK of a clock gate, the only input of a buffer.
proc clock_input {inst} {
  if {[clock_is_gate [$inst getMaster]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] is not a buffer"
  }
  return [lindex $inputs 0]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# CLOCK NETWORK
# Buffers, inverters and clock gates pass the clock on; every other load is a sink.

proc clock_is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc clock_is_gate {master} {
  return [string match ICG* [$master getName]]
}

proc clock_passes {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[clock_is_repeater $master]} {
    return 1
  }
  return [expr {[clock_is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets of the tree below a net, the net included, and the sink pins it reaches.
proc clock_tree_below {net} {
  set nets {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_passes $iterm]} {
        set next [[clock_output [$iterm getInst]] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc clock_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "clock port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "clock port $name drives no net"
  }
  return $net
}

# Cells of the clock network below a port, by role.
proc clock_cell_counts {port} {
  lassign [clock_tree_below [clock_port_net $port]] nets sinks
  set counts [dict create]
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_trunk_* $name]} {
      set role trunk
    } elseif {[string match clock_leaf_* $name]} {
      set role "leaf driver"
    } elseif {[string match clock_delay_* $name]} {
      set role delay
    } elseif {[string match ICG* $master]} {
      set role "clock gate"
    } else {
      set role "tree buffer"
    }
    dict incr counts $role
    dict incr counts "$role $master"
  }
  return $counts
}

# LATENCY
# Late and early arrival of the rising clock edge at a pin, in ps, for one corner of the session
# (any corner when none is named).

proc clock_latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set value {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]
          || ($corner ne {} && $path_corner ne $corner)} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      set value [expr {$value eq {} ? $time : ($side eq "max" ? max($value, $time) : min($value, $time))}]
    }
    $paths finish
    lappend found $value
  }
  return $found
}

# Every register and RAM clock pin of the session, as timer pins; clock gates are not sinks. Spare
# flops have their clock pin on a tie net and are left out.
proc clock_sink_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Wires of the trunk and of the tree's upper levels are routed on the trunk layers, so their
# estimate uses those layers. Nets that clock registers keep the signal estimate.
proc clock_trunk_wire_rc {} {
  set_wire_rc -clock -layers {M6 M7}
}

proc clock_sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    error "pin $name not found by the timer"
  }
  return $pin
}

# CLUSTERS
# Points split into about one cluster per span x span square of their box, with no cluster under
# the least count. Returns lists of indices into the points.
proc clock_clusters {points span least} {
  set count [llength $points]
  set all {}
  for {set index 0} {$index < $count} {incr index} {
    lappend all $index
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $span)))}]
  set rows [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $span)))}]
  set wanted [expr {min($columns * $rows, $count / $least)}]
  if {$wanted < 2} {
    return [list $all]
  }

  # Seeds far apart, then a few rounds of nearest-centre assignment.
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $wanted} {
    set farthest {}
    set farthest_distance -1
    foreach point $points {
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres {clock_distance $point $centre}]]
      if {$nearest > $farthest_distance} {
        set farthest $point
        set farthest_distance $nearest
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < 20} {incr round} {
    set centres [clock_centres $points [clock_assign $points $centres]]
  }

  # A cluster under the least count gives its points to the nearest other centres.
  while {1} {
    set members [clock_assign $points $centres]
    set sizes [lmap member $members {llength $member}]
    set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    if {[lindex $sizes $smallest] >= $least || [llength $centres] == 1} {
      return $members
    }
    set centres [clock_centres $points [lreplace $members $smallest $smallest]]
  }
}

# Boxes of the macros with their halos, um.
proc clock_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [list 0 0 0 0]
    if {$halo ne "NULL"} {
      set grow [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    }
    lappend boxes [list [expr {[um [$box xMin]] - [lindex $grow 0]}] [expr {[um [$box yMin]] - [lindex $grow 1]}] \
      [expr {[um [$box xMax]] + [lindex $grow 2]}] [expr {[um [$box yMax]] + [lindex $grow 3]}]]
  }
  return $boxes
}

# Whether both L-shaped paths between two points cross a macro.
proc clock_blocked {a b boxes} {
  lassign $a ax ay
  lassign $b bx by
  set blocked 0
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    set crossed 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach segment [list [list $ax $ay $cx $cy] [list $cx $cy $bx $by]] {
        lassign $segment sx0 sy0 sx1 sy1
        if {min($sx0, $sx1) < $x1 && max($sx0, $sx1) > $x0 && min($sy0, $sy1) < $y1 && max($sy0, $sy1) > $y0} {
          set crossed 1
        }
      }
    }
    incr blocked $crossed
  }
  return [expr {$blocked == 2}]
}

# A cluster's points in groups that reach their group's first point without crossing a macro.
proc clock_sides {points cluster boxes} {
  set groups {}
  foreach index $cluster {
    set placed 0
    for {set group 0} {$group < [llength $groups]} {incr group} {
      set anchor [lindex $points [lindex $groups $group 0]]
      if {![clock_blocked [lindex $points $index] $anchor $boxes]} {
        lset groups $group [concat [lindex $groups $group] $index]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $index]
    }
  }
  return $groups
}

# Indices of the points nearest each centre, one list a centre.
proc clock_assign {points centres} {
  set members [lrepeat [llength $centres] {}]
  set index 0
  foreach point $points {
    set distances [lmap centre $centres {clock_distance $point $centre}]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    lset members $nearest [concat [lindex $members $nearest] $index]
    incr index
  }
  return $members
}

proc clock_centres {points members} {
  set centres {}
  foreach member $members {
    if {[llength $member]} {
      lappend centres [clock_centroid [lmap index $member {lindex $points $index}]]
    }
  }
  return $centres
}
