# TRUNK JOGS: ONE ROUND
# The detailed router can move the trunk from one M6 track to the next through a short M5 jog between
# two VIA56 cuts, where another net holds the next stretch of the trunk's track. Each round of the
# trunk stage (flow/par/trunk_stage.sh) runs this script in a session of its own on
# $build/trunk/par.odb: it obstructs the jog's layer around each jog, 8 um along the trunk wire on
# both sides and 0.5 um across it, short of the net's own pins, takes the net's wire out and routes
# it again with every guide kept, so that the router changes track on M7. The obstructions stay in
# the database from round to round, since the router may jog again elsewhere along the same run, and
# the last session (TRUNK_ROUND=clean) takes them out and writes the report.
#
# Each round needs a fresh session: a second detailed_route in one session ignored obstructions made
# after the first. In the first build with the ECO in rounds, rounds 2 and 3 of the final stage left
# the jogs inside their obstructions, and three rounds after the detailed route in its own session
# left all three jogs where they were; a fresh session with the obstructions routed both of the
# jogs then left on M6 and M7, with 0 router violations. An obstruction of 1 um only moved the jogs
# along their M6 run by about 1 um a round.
source flow/lib/flow.tcl
source flow/par/setup.tcl
source flow/par/trunk_jogs.tcl
set out [stage_dir trunk]
set reports $out/reports
set round $::env(TRUNK_ROUND)

load_stage trunk
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set jogs [trunk_jogs]

# The report and the list of obstructions carry over from round to round.
set trunk_report [open $reports/trunk_fix.rpt [expr {$round eq "1" ? "w" : "a"}]]
set obstruction_file $out/obstructions.txt
if {$round eq "1"} {
  close [open $obstruction_file w]
}
proc report_jogs {file jogs} {
  dict for {name shapes} $jogs {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      puts $file [format "  %-28s %s %.3f %.3f %.3f %.3f um" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
}

if {$round eq "clean"} {
  set stream [open $obstruction_file]
  set boxes [split [string trim [read $stream]] \n]
  close $stream
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $boxes]} {
    error "removed $removed of the trunk stage's [llength $boxes] obstructions"
  }
  puts $trunk_report "obstructions taken out: $removed"
  if {[dict size $jogs] > 0} {
    puts $trunk_report "left after the last round: [dict size $jogs] nets, [join [dict keys $jogs]]"
    report_jogs $trunk_report $jogs
    puts "trunk wire off M6 and M7 left on [dict keys $jogs], see $reports/trunk_fix.rpt"
  } else {
    puts $trunk_report "trunk nets off M6 and M7: 0"
  }
  close $trunk_report
  save_stage trunk
  exit
}

puts $trunk_report "round $round: [dict size $jogs] trunk nets with wire off M6 and M7, pin access aside"
report_jogs $trunk_report $jogs
if {[dict size $jogs] == 0} {
  close $trunk_report
  set stream [open $out/round.txt w]
  puts $stream "clear"
  close $stream
  exit
}

set along [dbu 8.0]
set across [dbu 0.5]
set clearance [dbu 1.0]
set die [$block getDieArea]
set stream [open $obstruction_file a]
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
    set bx0 [expr {max($x0 - $mx, [$die xMin])}]
    set by0 [expr {max($y0 - $my, [$die yMin])}]
    set bx1 [expr {min($x1 + $mx, [$die xMax])}]
    set by1 [expr {min($y1 + $my, [$die yMax])}]
    # The obstruction stops 1 um short of the net's own pins, whose via stacks pass through the layer:
    # one that covered the output pin of clock_trunk_tap_3_1 sent the trunk down to M3 and M4 beside it.
    foreach term [concat [[$block findNet $name] getITerms] [[$block findNet $name] getBTerms]] {
      set pin [$term getBBox]
      set px0 [expr {[$pin xMin] - $clearance}]
      set py0 [expr {[$pin yMin] - $clearance}]
      set px1 [expr {[$pin xMax] + $clearance}]
      set py1 [expr {[$pin yMax] + $clearance}]
      if {$px0 >= $bx1 || $px1 <= $bx0 || $py0 >= $by1 || $py1 <= $by0} {
        continue
      }
      if {$mx == $along} {
        if {$px0 >= $x1} {
          set bx1 $px0
        } elseif {$px1 <= $x0} {
          set bx0 $px1
        }
      } else {
        if {$py0 >= $y1} {
          set by1 $py0
        } elseif {$py1 <= $y0} {
          set by0 $py1
        }
      }
    }
    set box [list $layer $bx0 $by0 $bx1 $by1]
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lrange $box 1 end]
    puts $stream $box
  }
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "trunk net $name has no guide to route it again"
  }
  odb::dbWire_destroy [$net getWire]
}
close $stream

# The router can stop with DRT-1231 on a pin whose net the round did not touch (a bank writer's SE
# pin in a trial build of the grade, an SE pin of bank 2 in the base). The round then starts again in a
# session of its own, from the same database, with the nets of those pins routed again as well, three
# sessions at most: this session ends with status 3 and names the next in next_session.txt.
set attempt [expr {[info exists ::env(TRUNK_ATTEMPT)] ? $::env(TRUNK_ATTEMPT) : 1}]
set access_nets {}
if {[info exists ::env(TRUNK_ACCESS_NETS)]} {
  set stream [open $::env(TRUNK_ACCESS_NETS)]
  set access_nets [split [string trim [read $stream]] \n]
  close $stream
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    error "net $name, to be routed again for pin access, is missing or has no guide"
  }
  puts "routed again for pin access: $name"
  odb::dbWire_destroy [$net getWire]
}

set route_log $out/route_${round}_$attempt.log
set failed [catch {tee -file $route_log [list detailed_route -output_drc $reports/drc_trunk_$round.rpt -verbose 1]} message]
if {$failed} {
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt >= 3 || $pins eq ""} {
    error "detailed route failed in round $round: $message"
  }
  set names $access_nets
  foreach {- pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route failed on $pin, which has no net in the database"
    }
    puts "no access point on $pin, whose net [[$iterm getNet] getName] is routed again in the next session"
    lappend names [[$iterm getNet] getName]
  }
  set list_file $out/access_nets_${round}_$attempt.txt
  set stream [open $list_file w]
  puts $stream [join [lsort -unique $names] \n]
  close $stream
  # The stage script starts the next session once this one has ended, so that the two never hold a
  # routed database in memory at once.
  set stream [open $out/next_session.txt w]
  puts $stream "$list_file [expr {$attempt + 1}]"
  close $stream
  puts "detailed route stopped on pins without access points: session [expr {$attempt + 1}] follows"
  exit 3
}
if {![design_is_routed -verbose]} {
  error "trunk nets left without a complete wire in round $round"
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers router violations after routing the trunk again in round $round"
}
puts $trunk_report "round $round: [dict size $jogs] nets routed again, 0 router violations"
close $trunk_report
save_stage trunk
set stream [open $out/round.txt w]
puts $stream "routed"
close $stream
