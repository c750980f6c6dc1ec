source flow/lib/flow.tcl
source flow/par/setup.tcl

set database $::env(FIGURES_DB)
set report_file $::env(FIGURES_REPORT)
read_db $database
source [expr {[info exists ::env(FIGURES_RULES)] ? $::env(FIGURES_RULES) : "$build/kit/rules.tcl"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# RESERVED TRACKS
# A shape counts when it reaches into the corridor that a minimum-width wire on a reserved track
# needs, so a wire on the neighbouring track at minimum spacing does not count.
set corridors {}
foreach entry $kit_rules(reserved) {
  lassign $entry layer axis offset pitch period phase width spacing
  set die [$block getDieArea]
  set base [expr {$axis eq "x" ? [$die xMin] : [$die yMin]}]
  set first [expr {$base + [dbu $offset] + $phase * [dbu $pitch]}]
  set step [expr {$period * [dbu $pitch]}]
  set half [expr {[dbu $width] / 2 + [dbu $spacing]}]
  dict set corridors $layer [list $axis $first $step $half]
}

proc on_reserved {layer xlo ylo xhi yhi} {
  global corridors
  if {![dict exists $corridors $layer]} {
    return 0
  }
  lassign [dict get $corridors $layer] axis first step half
  if {$axis eq "x"} {
    set lo $xlo
    set hi $xhi
  } else {
    set lo $ylo
    set hi $yhi
  }
  # First corridor centre above lo - half, then test whether it lies below hi + half.
  set index [expr {int(floor(double($lo - $half - $first) / $step)) + 1}]
  set centre [expr {$first + $index * $step}]
  return [expr {$centre < $hi + $half}]
}

set hits 0
set examples {}
proc record_hit {what layer xlo ylo xhi yhi} {
  global hits examples
  incr hits
  if {[llength $examples] < 10} {
    lappend examples [format "%s %s (%.3f %.3f) (%.3f %.3f)" $what $layer [um $xlo] [um $ylo] [um $xhi] [um $yhi]]
  }
}

set reserved_layers [dict keys $corridors]

proc check_via {what via x y} {
  global reserved_layers shapes_seen
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $reserved_layers} {
      continue
    }
    incr shapes_seen
    set xlo [expr {[$box xMin] + $x}]
    set ylo [expr {[$box yMin] + $y}]
    set xhi [expr {[$box xMax] + $x}]
    set yhi [expr {[$box yMax] + $y}]
    if {[on_reserved [$layer getName] $xlo $ylo $xhi $yhi]} {
      record_hit $what [$layer getName] $xlo $ylo $xhi $yhi
    }
  }
}
set shapes_seen 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        check_via "[$net getName] via" $via $x $y
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in $reserved_layers} {
          incr shapes_seen
          if {[on_reserved $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            record_hit "[$net getName] strap" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        check_via "[$net getName] via" $via [$point getX] [$point getY]
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $reserved_layers} {
          incr shapes_seen
          if {[on_reserved $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            record_hit "[$net getName] wire" $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $reserved_layers} {
        incr shapes_seen
        if {[on_reserved $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          record_hit "pin [$bterm getName]" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $reserved_layers && [on_reserved $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    record_hit "obstruction" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Macro and cell obstructions and pins on the reserved layers, placed. Most masters have none, so
# each master is looked at once.
array set master_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_boxes($master_name)]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set master_boxes($master_name) {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $reserved_layers} {
        lappend master_boxes($master_name) $box
      }
    }
  }
  if {[llength $master_boxes($master_name)] == 0} {
    continue
  }
  set transform [$inst getTransform]
  foreach box $master_boxes($master_name) {
    set layer [$box getTechLayer]
    set rect [$box getBox]
    $transform apply $rect
    incr shapes_seen
    if {[on_reserved [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
      record_hit "[$inst getName] [$master getName]" [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# PADDING
# The padded masters are found again from each master's pins as the kit's LEF gives them, every pin
# but a supply counting, and not taken from the kit rules, so that a layout legalised under an
# out-of-date rule shows its violations.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      set padded([$master getName]) 1
    }
  }
}
array set rows {}
array set unlisted {}
set unplaced 0
set padded_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set is_padded [info exists padded([$master getName])]
  if {$is_padded} {
    incr padded_cells
    if {[$master getName] ni $kit_rules(padded_masters)} {
      incr unlisted([$master getName])
    }
  }
  set box [$inst getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
}
set padding_violations 0
set padding_examples {}
foreach y [array names rows] {
  set previous {}
  foreach cell [lsort -integer -index 0 $rows($y)] {
    if {$previous ne {}} {
      lassign $previous - previous_right previous_padded previous_name
      lassign $cell left - cell_padded name
      if {($previous_padded || $cell_padded) && $left - $previous_right < $site_width} {
        incr padding_violations
        if {[llength $padding_examples] < 10} {
          lappend padding_examples [format "%s | %s gap %.3f um at y %.3f" $previous_name $name [um [expr {$left - $previous_right}]] [um $y]]
        }
      }
    }
    set previous $cell
  }
}

# CLOCK TRUNK
# The trunk runs from the clock port to the clock gates and leaf drivers, and the flow marks its nets
# with the trunk rule. Its share is taken on routed wire, leaving out vias and the lower-layer wire
# within 1.5 um of a pin of the net, which is pin access.
set clock_port [$block findBTerm gclk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock port gclk not found"
}
set tree_cells 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    incr tree_cells
  }
}
set trunk_rule [dict get $kit_rules(trunk_ndr) name]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    lappend trunk_nets $net
  }
}
set access [dbu 1.5]
set trunk_upper 0
set trunk_lower 0
set trunk_access 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {[[$shape getTechLayer] getName] in $kit(reserved_layers)} {
        incr trunk_upper $length
        continue
      }
      set near_pin 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set near_pin 1
          break
        }
      }
      if {$near_pin} {
        incr trunk_access $length
      } else {
        incr trunk_lower $length
      }
    }
  }
  odb::delete_dbWirePathItr $paths
}
set trunk_length [expr {$trunk_upper + $trunk_lower}]

# REPORT
set report [open $report_file w]
puts $report "database                    $database"
set trunk_layers [join $kit(reserved_layers) /]
if {$tree_cells == 0 && [llength $trunk_nets] == 0} {
  set trunk_status na
  puts $report [format "clock trunk on %-12s N/A (no clock tree yet)" $trunk_layers]
} elseif {[llength $trunk_nets] == 0} {
  set trunk_status fail
  puts $report [format "clock trunk on %-12s no net carries the rule %s" $trunk_layers $trunk_rule]
} elseif {$trunk_length == 0} {
  set trunk_status na
  puts $report [format "clock trunk on %-12s N/A (%d trunk nets, not routed yet)" $trunk_layers [llength $trunk_nets]]
} else {
  set share [expr {100.0 * $trunk_upper / $trunk_length}]
  set trunk_status [expr {$trunk_lower == 0 ? "pass" : "fail"}]
  puts $report [format "clock trunk on %-12s %.2f %% of %.1f um on %d nets (%.1f um of pin access aside)" \
    $trunk_layers $share [um $trunk_length] [llength $trunk_nets] [um $trunk_access]]
}
puts $report [format "shapes on reserved tracks   %d (of %d shapes on %s)" $hits $shapes_seen [join $reserved_layers /]]
foreach example $examples {
  puts $report "  $example"
}
puts $report [format "padding violations          %d (%d padded cells)" $padding_violations $padded_cells]
foreach example $padding_examples {
  puts $report "  $example"
}
if {[array size unlisted]} {
  puts $report "padded masters that the kit rules leave out:"
  foreach name [lsort [array names unlisted]] {
    puts $report [format "  %-28s %6d cells" $name $unlisted($name)]
  }
}
if {$unplaced} {
  puts $report "unplaced cells              $unplaced (padding not judged on them)"
}
close $report
puts [exec cat $report_file]

set failed {}
if {$trunk_status eq "fail"} {
  lappend failed "clock trunk off $kit(reserved_layers)"
}
if {$hits} {
  lappend failed "shapes on reserved tracks"
}
if {$padding_violations} {
  lappend failed "padding violations"
}
if {[llength $failed]} {
  error "rule figures: [join $failed {, }]"
}
