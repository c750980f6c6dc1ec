source flow/lib/flow.tcl
source [expr {[info exists ::env(FLOORPLAN_SETUP)] ? $::env(FLOORPLAN_SETUP) : "flow/par/setup.tcl"}]

set out [stage_dir place]
set report [open $out/reports/floorplan_check.rpt w]
set failures {}
set unchecked {}

# PENDING MISSES
# A miss listed in signoff/pending under floorplan-NAME (NAME with dashes for spaces) is reported as
# open and does not fail the check. A listed item that passes fails it, since its row must go.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan-\S+)} $line - key]} {
      lappend pending $key
    }
  }
  close $file
}

proc verdict {name problems {detail ""}} {
  global report failures pending
  set key floorplan-[string map {" " -} $name]
  if {[llength $problems] == 0} {
    if {$key in $pending} {
      puts $report [format "%-22s FAIL %s (passes, but signoff/pending lists %s)" $name $detail $key]
      lappend failures $name
      return
    }
    puts $report [format "%-22s pass %s" $name $detail]
    return
  }
  if {$key in $pending} {
    puts $report [format "%-22s OPEN %s (listed in signoff/pending as %s)" $name $detail $key]
  } else {
    puts $report [format "%-22s FAIL %s" $name $detail]
    lappend failures $name
  }
  foreach problem [lrange $problems 0 19] {
    puts $report "  $problem"
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}]
}

read_db $build/place/par.odb
read_kit_rules
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
lassign $die - - die_width die_height

# UTILISATION AT START
# Taken on the floorplan database, after the scan swap and before any repair.
set start [odb::dbDatabase_create]
odb::read_db $start $build/floorplan/par.odb
set start_block [[$start getChip] getBlock]
set core [box_um [$start_block getCoreArea]]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set site [[lindex [$start_block getRows] 0] getSite]
set pad_area [expr {2 * $kit_rules(padding_sites) * [um [$site getWidth]] * [um [$site getHeight]]}]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set used [expr {$used + [master_area $master]}]
  if {[$master getName] in $kit_rules(padded_masters)} {
    set used [expr {$used + $pad_area}]
  }
}
set utilisation [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
set problems {}
if {abs($utilisation - $floorplan(utilisation)) > $floorplan(utilisation_tolerance)} {
  lappend problems [format "%.1f%% against %.1f%% +- %.1f" [expr {100 * $utilisation}] \
    [expr {100 * $floorplan(utilisation)}] [expr {100 * $floorplan(utilisation_tolerance)}]]
}
if {abs($aspect - $floorplan(aspect)) > 0.02} {
  lappend problems [format "aspect %.3f against %.2f" $aspect $floorplan(aspect)]
}
verdict "utilisation" $problems [format "%.1f%% of %.2f x %.2f um (target %.0f%% +- %.0f), aspect %.3f" \
  [expr {100 * $utilisation}] $core_width $core_height [expr {100 * $floorplan(utilisation)}] \
  [expr {100 * $floorplan(utilisation_tolerance)}] $aspect]

odb::dbDatabase_destroy $start

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}
array set rob [macros_of fakeregfile_128x64 {u_rob(\d)}]
array set bank [macros_of fakeram_256x128 {u_bank(\d)}]

# KEEP-OUTS
# Every RAM has its halo and no standard cell inside it; each channel has a soft blockage at both ends.
set halo [dbu $floorplan(halo)]
set problems {}
set keepouts {}
foreach r {0 1 2 3} {
  foreach inst [list $rob($r) $bank($r)] {
    set box [$inst getHalo]
    if {$box eq "NULL"} {
      lappend problems "[$inst getName] has no halo"
    } elseif {[$box xMin] != $halo || [$box yMin] != $halo || [$box xMax] != $halo || [$box yMax] != $halo} {
      lappend problems "[$inst getName] halo is [box_um $box], not $floorplan(halo) um"
    }
    set outline [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
      [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        lappend problems "[$inst getName] inside the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  lappend problems "... $intruders cells inside halos in all"
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach {west east} {0 1 2 3} {
  set left [[$bank($west) getBBox] xMax]
  set right [[$bank($east) getBBox] xMin]
  foreach end {top bottom} {
    set edge [expr {$end eq "top" ? [[$bank($west) getBBox] yMax] : [[$bank($west) getBBox] yMin]}]
    set found 0
    foreach box $soft {
      if {[$box xMin] <= $left && [$box xMax] >= $right && ([$box yMin] == $edge || [$box yMax] == $edge)} {
        set found 1
      }
    }
    if {!$found} {
      lappend problems "no soft blockage at the $end of the channel between banks $west and $east"
    }
  }
}
verdict "keep-outs" $problems "(halo $floorplan(halo) um on 8 RAMs, [llength $soft] soft blockages)"

# PIN SIDES
# Each interface on its edge and layer, in index order along the edge.
proc pin_places {pattern} {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend places [list [$bterm getName] [[$box getTechLayer] getName] \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  return $places
}

proc edge_of {x y} {
  global die_width die_height
  if {$x < 0.5} { return west }
  if {$x > $die_width - 0.5} { return east }
  if {$y < 0.5} { return south }
  if {$y > $die_height - 0.5} { return north }
  return inside
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set problems {}
set interfaces {
  geo  west  M4 {y decreasing}
  vtx  north M5 {x increasing}
  ras  east  M4 {y decreasing}
  attr south M5 {x increasing}
}
foreach {prefix edge layer order} $interfaces {
  lassign $order axis direction
  set means {}
  for {set i 0} {$i < 4} {incr i} {
    set places [pin_places "${prefix}${i}_*"]
    if {[llength $places] == 0} {
      lappend problems "no $prefix$i pins"
      continue
    }
    set along {}
    foreach spot $places {
      lassign $spot name pin_layer x y
      if {[edge_of $x $y] ne $edge || $pin_layer ne $layer} {
        lappend problems "$name on the [edge_of $x $y] edge, $pin_layer"
      }
      if {$prefix eq "attr" && $x < $die_width / 2} {
        lappend problems "$name in the west half of the south edge"
      }
      lappend along [expr {$axis eq "x" ? $x : $y}]
    }
    lappend means [mean $along]
  }
  set sorted [lsort -real -$direction $means]
  if {$means ne $sorted} {
    lappend problems "$prefix groups are not in index order ($direction $axis): $means"
  }
}
foreach spot [pin_places scan_*] {
  lassign $spot name pin_layer x y
  if {[edge_of $x $y] ne "south" || $pin_layer ne "M5" || $x > $die_width / 2} {
    lappend problems "$name at ($x $y) on $pin_layer, not the west half of the south edge on M5"
  }
}
foreach port {gclk rst_n} {
  set spot [lindex [pin_places $port] 0]
  lassign $spot name pin_layer x y
  if {[edge_of $x $y] ne "south" || $x > 10.0} {
    lappend problems "$port at ($x $y), not on the south edge within 10 um of the southwest corner"
  }
}

# Descriptor pins must sit over their join units: the centre of each unit's cells lies under its group.
for {set r 0} {$r < 4} {incr r} {
  set xs [lmap spot [pin_places vtx${r}_*] {lindex $spot 2}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set centres {}
  foreach inst [$block getInsts] {
    if {[string match u_join${r}.* [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {[llength $centres] == 0} {
    lappend problems "no cells of u_join$r"
    continue
  }
  set centre [mean $centres]
  if {$centre < $low || $centre > $high} {
    lappend problems [format "u_join%d centred at x = %.1f um, outside its vtx pins (%.1f to %.1f um)" $r $centre $low $high]
  }
}
verdict "pin sides" $problems

# MACRO ORIENTATION
# Banks face each other across their channel in pairs, and every reorder-buffer RAM has its pins west.
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set centre [mean $xs]
  return [expr {$centre < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set problems {}
foreach r {0 1 2 3} {
  set expected [lindex $floorplan(bank_orient) $r]
  if {[$bank($r) getOrient] ne $expected} {
    lappend problems "bank $r is [$bank($r) getOrient], not $expected"
  }
  if {[$rob($r) getOrient] ne $floorplan(rob_orient) || [pin_side $rob($r)] ne "west"} {
    lappend problems "reorder-buffer RAM $r is [$rob($r) getOrient] with pins [pin_side $rob($r)]"
  }
}
foreach {west east} {0 1 2 3} {
  if {[[$bank($west) getBBox] xMax] >= [[$bank($east) getBBox] xMin]} {
    lappend problems "bank $west is not west of bank $east"
  }
  if {[pin_side $bank($west)] ne "east" || [pin_side $bank($east)] ne "west"} {
    lappend problems "banks $west and $east do not face their channel (pins [pin_side $bank($west)], [pin_side $bank($east)])"
  }
}
verdict "macro orientation" $problems

# CHAINS
# Until the chains are stitched, every SI is held by the swap's tie and nothing can be checked.
set tie_net [$block findNet scan_si_low]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$tie_net ne "NULL"} {
  set held [llength [$tie_net getITerms]]
  puts $report [format "%-22s NOT CHECKED: no chain is stitched, SI of %d flops held low" chains [expr {$held - 1}]]
  lappend unchecked chains
} else {
  # From a net, repair buffers and inverters are followed to the next SI or scan_out port.
  proc chain_successors {net} {
    set found {}
    set pending [list $net]
    set visited {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  set problems {}
  set lengths {}
  set seen 0
  for {set k 0} {$k < 32} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        lappend problems "chain $k forks or stops after $length flops ([llength $next] successors)"
        break
      }
      set step [lindex $next 0]
      if {[string match *dbBTerm* $step]} {
        set ended [expr {[$step getName] eq "scan_out\[$k\]"}]
        if {!$ended} {
          lappend problems "chain $k ends on [$step getName]"
        }
        break
      }
      if {[is_synchroniser $step]} {
        lappend problems "chain $k runs through [$step getName]"
      }
      incr length
      set net [[$step findITerm QN] getNet]
    }
    if {!$ended} {
      lappend problems "chain $k does not run from scan_in\[$k\] to scan_out\[$k\]"
    }
    lappend lengths $length
    incr seen $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.05 * $shortest} {
    lappend problems "chain lengths $shortest to $longest differ by more than 5%"
  }
  if {$seen != $scan_flops} {
    lappend problems "$seen flops on chains, $scan_flops scan flops in the design"
  }
  verdict chains $problems "(32 chains of $shortest to $longest flops)"
}

# ROUTING LAYERS
# The flow's settings keep signals on M1 to M7 and power alone on M8 and M9; pins sit on M4 and M5.
set tech [[ord::get_db] getTech]
set problems {}
set order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend order [$layer getName]
  }
}
set top_signal [lsearch $order [lindex $layers(signal) 1]]
if {$top_signal > [lsearch $order M7] || [lsearch $order [lindex $layers(signal) 0]] < [lsearch $order M1]} {
  lappend problems "signal layers set to $layers(signal)"
}
if {[lsearch $order [lindex $layers(clock) 1]] > [lsearch $order M7]} {
  lappend problems "clock layers set to $layers(clock)"
}
foreach layer {M8 M9} {
  if {$layer ni $layers(power)} {
    lappend problems "$layer is not in the power layers ($layers(power))"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {!$supply && [lsearch $order $layer] > [lsearch $order M7]} {
        lappend problems "special wire of [$net getName] on $layer"
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer ne "NULL" && [lsearch $order [$layer getName]] > [lsearch $order M7]} {
          lappend problems "wire of [$net getName] on [$layer getName]"
        }
      }
    }
    odb::delete_dbWirePathItr $paths
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      if {$supply && $pin_layer ne "M9"} {
        lappend problems "supply pin [$bterm getName] on $pin_layer"
      } elseif {!$supply && $pin_layer ni [list $layers(pins_horizontal) $layers(pins_vertical)]} {
        lappend problems "pin [$bterm getName] on $pin_layer"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach layer {M8 M9} {
    set found 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          set found 1
        }
      }
    }
    if {!$found} {
      lappend problems "$name has no $layer mesh"
    }
  }
}
verdict "routing layers" $problems "(signals [join $layers(signal) -], clock [join $layers(clock) -], power [join $layers(power) {, }])"

# JOIN REGION
# Density of all placed cells north of the banks and east of the reorder-buffer column.
set region [list [expr {[[$rob(0) getBBox] xMax] + $halo}] [expr {[[$bank(0) getBBox] yMax] + $halo}] \
  [dbu [lindex $core 2]] [dbu [lindex $core 3]]]
lassign $region rx0 ry0 rx1 ry1
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin], $rx0)}]
  set y0 [expr {max([$box yMin], $ry0)}]
  set x1 [expr {min([$box xMax], $rx1)}]
  set y1 [expr {min([$box yMax], $ry1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    set cell_area [expr {$cell_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
}
set density [expr {$cell_area / ([um [expr {$rx1 - $rx0}]] * [um [expr {$ry1 - $ry0}]])}]
set problems {}
if {$density > $floorplan(join_density)} {
  lappend problems [format "%.1f%% over %.0f%%" [expr {100 * $density}] [expr {100 * $floorplan(join_density)}]]
}
verdict "join region density" $problems [format "%.1f%% of (%.1f %.1f) (%.1f %.1f) um" [expr {100 * $density}] \
  [um $rx0] [um $ry0] [um $rx1] [um $ry1]]

close $report
puts [exec cat $out/reports/floorplan_check.rpt]
if {[llength $failures]} {
  error "floorplan check failed: [join $failures {, }]"
}
if {[llength $unchecked]} {
  puts "floorplan check: passed, not yet checked: [join $unchecked {, }]"
}
