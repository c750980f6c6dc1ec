# TRUNK WIRE OFF M6 AND M7
# The detailed router can move the trunk from one M6 track to the next through a short M5 jog
# between two VIA56 cuts, and the trunk must stay on M6 and M7 apart from vias and pin access. Each
# such net is routed again with the jog's layer obstructed around it, so that the router changes
# track on M7, and the obstructions are taken out again afterwards. A jog left after three rounds is
# reported, and the rule figures of the final database fail on it.
#
# An obstruction of 1 um around the jog only moved it: in the first build with the ECO in rounds the
# router put the jog 1.1 um and then 0.9 um further east on the same M6 run, or kept it at the new
# place, and two nets were left after three rounds. The trunk changes track there because another
# net holds the next stretch of its M6 track (a leaf clock net of a join unit, for one of them). The
# obstruction therefore reaches 8 um along the trunk wire on both sides and 0.5 um across it: routed
# again from that database, both nets kept to M6 and M7 with 0 router violations, the signal wires
# that crossed the obstruction on M5 being routed again by the router.
proc trunk_jogs {} {
  global kit kit_rules
  set block [ord::get_db_block]
  set access [dbu 1.5]
  set rule_name [dict get $kit_rules(trunk_ndr) name]
  set jogs {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $kit(reserved_layers)} {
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
        if {!$near_pin} {
          dict lappend jogs [$net getName] [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
  }
  return $jogs
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk_report [open $reports/trunk_fix.rpt w]
set jogs [trunk_jogs]
puts $trunk_report "trunk nets with wire off M6 and M7, pin access aside: [dict size $jogs]"
dict for {name shapes} $jogs {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $trunk_report [format "  %-28s %s %.3f %.3f %.3f %.3f um" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

# The router may jog again elsewhere along the same run, so the obstructions add up over three rounds
# at most.
set along [dbu 8.0]
set across [dbu 0.5]
set obstructions {}
set round 0
while {[dict size $jogs] > 0 && $round < 3} {
  incr round
  dict for {name shapes} $jogs {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      # A jog steps across the trunk wire, so its long side lies across the trunk.
      if {$y1 - $y0 >= $x1 - $x0} {
        set mx $along
        set my $across
      } else {
        set mx $across
        set my $along
      }
      set die [$block getDieArea]
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {max($x0 - $mx, [$die xMin])}] [expr {max($y0 - $my, [$die yMin])}] \
        [expr {min($x1 + $mx, [$die xMax])}] [expr {min($y1 + $my, [$die yMax])}]]
    }
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "trunk net $name has no guide to route it again"
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $reports/drc_trunk_$round.rpt -verbose 1
  if {![design_is_routed -verbose]} {
    error "trunk nets left without a complete wire in round $round"
  }
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "$markers router violations after routing the trunk again in round $round"
  }
  set jogs [trunk_jogs]
  puts $trunk_report "round $round: [dict size $jogs] nets off M6 and M7 after routing them again, 0 router violations"
  dict for {name shapes} $jogs {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      puts $trunk_report [format "  %-28s %s %.3f %.3f %.3f %.3f um" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[dict size $jogs] > 0} {
  puts $trunk_report "left after $round rounds: [dict size $jogs] nets, [join [dict keys $jogs]]"
  puts "trunk wire off M6 and M7 left on [dict keys $jogs], see $reports/trunk_fix.rpt"
}
close $trunk_report
