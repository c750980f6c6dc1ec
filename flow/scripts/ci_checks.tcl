source flow/lib/flow.tcl
source flow/par/setup.tcl

set database $::env(CHECK_DB)
set out $::env(CHECK_DIR)
set mode $::env(CHECK_MODE)
file mkdir $out
read_db $database
read_kit_libs SS
set block [ord::get_db_block]
set failures {}
set report [open $out/ci_checks_$mode.rpt w]

proc verdict {name problems {detail ""}} {
  global report failures
  if {[llength $problems] == 0} {
    puts $report [format "%-24s pass %s" $name $detail]
    return
  }
  puts $report [format "%-24s FAIL (%d) %s" $name [llength $problems] $detail]
  foreach problem [lrange $problems 0 19] {
    puts $report "  $problem"
  }
  lappend failures $name
}

# CONSTRAINTS
# Each mode's SDC is read in a session of its own, as the flow reads it. Any warning while reading,
# such as a name that matches nothing, fails, and so does any endpoint that check_setup finds
# unconstrained.
puts $report "mode $mode, $constraints($mode)"
tee -variable sdc_log -quiet [list read_constraints $mode]
set problems {}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend problems [string trim $line]
  }
}
verdict "constraints read" $problems

# An asynchronous or static input is bounded by set_max_delay alone, which check_setup does not count,
# so an endpoint that a path still reaches with a required time is accepted and counted. Spare flops
# are listed as unclocked, because their clock pin is on their cluster's tie net. Those are counted
# and accepted, and any other unclocked pin fails.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set listed {}
set spare_clocks 0
foreach line [split [string trim $setup_log] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $line]} {
    continue
  }
  if {[regexp {^(spare_\d+)_dff_\d+/CLK$} $line -> cluster]} {
    set iterm [$block findITerm $line]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${cluster}_zero"} {
      incr spare_clocks
      continue
    }
  }
  lappend listed $line
}
array set bound {}
foreach name [bounded_endpoints $listed] {
  set bound($name) 1
}
set problems {}
foreach line $listed {
  if {![info exists bound($line)]} {
    lappend problems $line
  }
}
set bounded [lsort [array names bound]]
verdict "constrained endpoints" $problems [expr {[llength $bounded] ? "([llength $bounded] bounded by set_max_delay alone,\
  such as [join [lrange $bounded 0 2] {, }])" : ""}]
puts $report [format "%-24s %d, each on its cluster's tie net" "spare flop clock pins" $spare_clocks]

# Macros and supplies are the same in every mode, so they are checked with the functional SDC.
proc check_physical {} {
  global block
  # MACROS
  # Inside the core, fixed, on the manufacturing grid and the site grid, and clear of each other.
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid at ($x $y)"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend problems "$name is off the site grid at ([um [$box xMin]] [um [$box yMin]])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "$name is turned ([$inst getOrient])"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] != 8} {
    lappend problems "found [llength $macros] macros, expected 8"
  }
  verdict "macros legal" $problems

  # SUPPLIES
  # Every supply pin of every instance is on VDD or VSS. The grids themselves were traced by
  # check_power_grid in the power-grid stage, which placement does not touch.
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getName] ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      lappend problems "$name has no grid"
    }
  }
  verdict "supplies connected" $problems
}

if {$mode eq "func"} {
  check_physical
}

close $report
puts [exec cat $out/ci_checks_$mode.rpt]
if {[llength $failures]} {
  error "ci checks failed: [join $failures {, }]"
}
