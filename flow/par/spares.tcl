# SPARE CLUSTERS
# Each cluster is three rows of fixed LVT cells around a planned site, with every input on the
# cluster's own tie cell and every output open. The AOI22, OAI22 and AO22 cells keep a free site on
# either side and never end a row, so the padding rule holds whatever the placer puts beside them.
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set cluster_rows {
  {inv_0 INVx2 nand2_0 NAND2x1 nor2_0 NOR2x1 and2_0 AND2x2 xor2_0 XOR2x1 - 1 aoi22_0 AOI22x1 - 1 buf_0 BUFx2}
  {inv_1 INVx2 nand2_1 NAND2x1 nor2_1 NOR2x1 or2_0 OR2x2 xnor2_0 XNOR2x1 - 1 oai22_0 OAI22x1 - 1 aoi21_0 AOI21x1}
  {tie TIELOx1 dff_0 DFFHQNx1 dff_1 DFFHQNx1 oai21_0 OAI21x1 - 1 ao22_0 AO22x1 - 1 bufstrong_0 BUFx6f}
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare master ${name}_ASAP7_75t_L not found"
  }
  return $master
}

set cluster_width 0
foreach row $cluster_rows {
  set width 0
  foreach {name master} $row {
    set width [expr {$width + ($name eq "-" ? $master * $site_width : [[spare_master $master] getWidth])}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# PLANNED SITES
# A regular grid over the core, then one more cluster beside the control registers of each input
# unit, reorder buffer, join unit and bank writer. A site that falls on a RAM moves to the nearest
# rows that can take the whole cluster.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set sites {}
set pitch_x [expr {($core_x1 - $core_x0) / $spare(columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / $spare(rows)}]
for {set j 0} {$j < $spare(rows)} {incr j} {
  for {set i 0} {$i < $spare(columns)} {incr i} {
    lappend sites [list [expr {$core_x0 + ($i + 0.5) * $pitch_x}] [expr {$core_y0 + ($j + 0.5) * $pitch_y}]]
  }
}
lappend sites {*}$spare(control_sites)

# FREE ROW SPANS
# Taps and end caps are the only cells placed so far. Soft blockages at the channel mouths are kept
# clear as well. Blocked stretches are kept by row height.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [lindex [$row getOrigin] 0] [$row getOrient] [$box xMin] [$box xMax]]
}
set heights [lsort -integer [dict keys $rows]]

proc block_box {x0 y0 x1 y1} {
  global blocked heights
  foreach height $heights {
    if {$height < $y1 && $height + $::row_height > $y0} {
      dict lappend blocked $height [list $x0 $x1]
    }
  }
}

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_spans {height} {
  global rows blocked
  set spans {}
  foreach entry [dict get $rows $height] {
    lappend spans [lrange $entry 2 3]
  }
  if {![dict exists $blocked $height]} {
    return $spans
  }
  foreach stretch [dict get $blocked $height] {
    lassign $stretch box_x0 box_x1
    set next {}
    foreach span $spans {
      lassign $span x0 x1
      if {$box_x1 <= $x0 || $box_x0 >= $x1} {
        lappend next $span
        continue
      }
      if {$box_x0 > $x0} {
        lappend next [list $x0 $box_x0]
      }
      if {$box_x1 < $x1} {
        lappend next [list $box_x1 $x1]
      }
    }
    set spans $next
  }
  return $spans
}

proc intersect_spans {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

# The cluster's lower-left corner nearest a site, as row height, x and the rows' orientations.
proc place_cluster_near {x y} {
  global rows heights row_height site_width cluster_width spare_rows_count
  set best ""
  for {set k 0} {$k + $spare_rows_count <= [llength $heights]} {incr k} {
    set base [lindex $heights $k]
    set centre_y [expr {$base + $spare_rows_count * $row_height / 2.0}]
    if {$best ne "" && abs($centre_y - $y) >= [lindex $best 0]} {
      continue
    }
    set spans {{-1000000000 1000000000}}
    set orients {}
    for {set r 0} {$r < $spare_rows_count} {incr r} {
      set height [expr {$base + $r * $row_height}]
      if {![dict exists $rows $height]} {
        set spans {}
        break
      }
      set origin [lindex [dict get $rows $height] 0 0]
      lappend orients [lindex [dict get $rows $height] 0 1]
      set spans [intersect_spans $spans [free_spans $height]]
    }
    foreach span $spans {
      lassign $span x0 x1
      set left [expr {min(max($x - $cluster_width / 2.0, $x0), $x1 - $cluster_width)}]
      set left [expr {$origin + int(ceil(($left - $origin) / double($site_width))) * $site_width}]
      if {$left < $x0 || $left + $cluster_width > $x1} {
        continue
      }
      set distance [expr {abs($left + $cluster_width / 2.0 - $x) + abs($centre_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $base $left $orients]
      }
    }
  }
  if {$best eq ""} {
    error "no room for a spare cluster near [um $x] [um $y] um"
  }
  return [lrange $best 1 end]
}

# PLACEMENT
set spare_rows_count [llength $cluster_rows]
set spare_cells {}
set index 0
foreach site $sites {
  lassign $site site_x site_y
  lassign [place_cluster_near [dbu $site_x] [dbu $site_y]] base left orients
  set prefix [format spare_%02d $index]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  $zero setSigType SIGNAL
  set members {}
  set y $base
  foreach row $cluster_rows orient $orients {
    set x $left
    foreach {name master_name} $row {
      if {$name eq "-"} {
        incr x [expr {$master_name * $site_width}]
        continue
      }
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$name eq "tie"} {
          [$inst findITerm [$mterm getName]] connect $zero
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $zero
        }
      }
      lappend members $inst
      incr x [$master getWidth]
    }
    incr y $row_height
  }
  block_box [expr {$left - $site_width}] $base [expr {$left + $cluster_width + $site_width}] $y
  lappend spare_cells {*}$members
  lappend cluster_places [list $prefix [um [expr {$left + $cluster_width / 2.0}]] \
    [um [expr {$base + $spare_rows_count * $row_height / 2.0}]] [um [dbu $site_x]] [um [dbu $site_y]]]
  incr index
}

# Gates and ties are dont_touch for repair. The flops stay free, because the tree builder stops on a
# dont_touch register.
global_connect
foreach inst $spare_cells {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# SPARE LIST
# Each spare as placed, for the final stage's check.
set listing [open $out/spares.txt w]
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $listing [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $listing

# REPORT
# Largest distance from any row site to the nearest cluster centre, sampled every 2 um.
set worst 0
set worst_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 2.0}]} {
    set nearest 1e9
    foreach cluster $cluster_places {
      set distance [expr {hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
}
set report [open $out/reports/spares.rpt w]
puts $report "# Spare clusters of par, written by flow/par/spares.tcl in the global-placement stage"
puts $report [format "spare clusters             %d" [llength $cluster_places]]
puts $report [format "spare cells                %d" [expr {[llength $spare_cells] - [llength $cluster_places]}]]
puts $report [format "tie cells                  %d" [llength $cluster_places]]
puts $report [format "largest distance to a cluster %.1f um at %.1f %.1f um (limit %.1f)" $worst {*}$worst_at $spare(distance)]
set content {}
foreach {name master} [concat {*}$cluster_rows] {
  if {$name ne "-"} {
    lappend content $name=$master
  }
}
puts $report "cells of each cluster      $content (LVT, _ASAP7_75t_L)"
puts $report "cluster  centre x  centre y  planned x  planned y   (um from the die origin)"
foreach cluster $cluster_places {
  puts $report [format "%-8s %8.2f %9.2f %10.2f %10.2f" {*}$cluster]
}
close $report
if {$worst > $spare(distance)} {
  error [format "a row site lies %.1f um from the nearest spare cluster, over %.1f um" $worst $spare(distance)]
}
