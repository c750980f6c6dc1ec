source flow/lib/flow.tcl
source flow/par/setup.tcl
source flow/lib/clock.tcl

set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

# LIMITS
# The specification's clock targets, at every corner.
set limit(insertion) 350.0                     ;# ps, gclk port to the latest clock pin
set limit(skew) 80.0                           ;# ps, over every register and RAM clock pin
set limit(port_share) 0.05                     ;# of the period, port registers from the mean arrival
set limit(typical_slew) 60.0                   ;# ps, clock pins at TT, as sign-off judges them
set clock_port gclk

# SESSION
# One corner a session, so that no latency mixes corners.
read_db $database
read_kit_libs $corner
set ::clock_tree_built 1
read_constraints func
clock_trunk_wire_rc
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# TREE
# A port that still drives a register or a clock gate has no tree to judge.
set port_net [clock_port_net $clock_port]
foreach iterm [$port_net getITerms] {
  if {![clock_is_repeater [[$iterm getInst] getMaster]] && [$iterm isInputSignal]} {
    error "no clock tree: $clock_port drives [[$iterm getInst] getName] directly"
  }
}

# The common path ends where the tree first branches; its early and late spread is no skew.
set net $port_net
set common_pin {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![clock_passes [lindex $loads 0]]} {
    break
  }
  set common_pin [clock_output [[lindex $loads 0] getInst]]
  set net [$common_pin getNet]
}
if {$common_pin eq {}} {
  error "no clock tree: $clock_port branches at the port"
}
lassign [clock_latency [clock_sta_pin $common_pin] {}] common_late common_early
set common_name "[[$common_pin getInst] getName]/[[$common_pin getMTerm] getName]"

# SINKS
set sinks [clock_sink_pins]
if {[llength $sinks] == 0} {
  error "no register or RAM clock pin found"
}
set unclocked {}
foreach pin $sinks {
  lassign [clock_latency $pin {}] late early
  if {$late eq {} || $early eq {}} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set latency($pin) [list $late $early]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] clock pins have no propagated clock, first [lindex $unclocked 0]"
}

set latest {}
set earliest {}
foreach pin $sinks {
  lassign $latency($pin) late early
  if {$latest eq {} || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin] $pin]
  }
  if {$earliest eq {} || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin] $pin]
  }
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0] - ($common_late - $common_early)}]
set middles [lmap pin $sinks {expr {([lindex $latency($pin) 0] + [lindex $latency($pin) 1]) / 2}}]
set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]

# PORT REGISTERS
# The mean is taken over the registers alone, midway between early and late, as the port budgets
# take it. Scan enable and the reset carry no port budget in functional mode.
set registers {}
set macro_pins 0
foreach pin $sinks {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict set sink_of [$inst getName] $pin
  if {[[$inst getMaster] isBlock]} {
    incr macro_pins
  } else {
    lappend registers $pin
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {expr {([lindex $latency($pin) 0] + [lindex $latency($pin) 1]) / 2}}]] / [llength $registers]}]

# Registers on a port path are found through the netlist: forward from each input and back from
# each output, through logic only, never through a register, RAM or clock gate.
proc registers_on_port {port_net forward} {
  global sink_of
  set found {}
  set pending [list $port_net 0]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {[dict exists $seen $net] || $depth > 12} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $sink_of [$inst getName]]} {
        lappend found [dict get $sink_of [$inst getName]]
        continue
      }
      if {[[$inst getMaster] isBlock] || [clock_is_gate [$inst getMaster]]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend pending [$next getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  return $found
}

set exempt [list $clock_port scan_en rst_n]
set port_registers [dict create]
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getName] in $exempt || [$port getNet] eq "NULL" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach name [registers_on_port [$port getNet] [expr {[$port getIoType] eq "INPUT"}]] {
    dict set port_registers $name 1
  }
}
if {[dict size $port_registers] == 0} {
  error "no register found on a port path"
}
set period [expr {[get_property [get_clocks $clock_port] period]}]
set allowed [expr {$limit(port_share) * $period}]
set worst_port {0.0 {}}
set far_ports 0
foreach pin [dict keys $port_registers] {
  set offset [expr {abs(([lindex $latency($pin) 0] + [lindex $latency($pin) 1]) / 2 - $mean)}]
  if {$offset > $allowed} {
    incr far_ports
  }
  if {$offset > [lindex $worst_port 0]} {
    set worst_port [list $offset [get_full_name $pin]]
  }
}

# SPREAD BY GROUP
# Each sink belongs to the clock gate or leaf driver above it, and to the trunk tap above that. The
# sinks within 5 ps of either end of the spread show whether one group sets it.
proc sink_group {iterm} {
  set group {}
  set tap {}
  while {1} {
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set name [$driver getName]
    if {$group eq {} && ([clock_is_gate [$driver getMaster]] || [string match clock_leaf_* $name])} {
      set group $name
    }
    if {[string match clock_trunk_tap_* $name]} {
      set tap $name
      break
    }
    set iterm [clock_input $driver]
  }
  if {$group eq {} || $tap eq {}} {
    error "no clock gate, leaf driver or trunk tap above [[$iterm getInst] getName]"
  }
  return [list $group $tap]
}

set band 5.0
set ends {}
foreach {side index sign} {latest 0 1 earliest 1 -1} {
  set edge [lindex $latency([lindex [set $side] 2]) $index]
  set groups [dict create]
  set count 0
  foreach pin $sinks {
    if {$sign * ([lindex $latency($pin) $index] - $edge) >= -$band} {
      incr count
      dict incr groups [lindex [sink_group [sta::sta_to_db_pin $pin]] 0]
    }
  }
  lappend ends $side [list [sink_group [sta::sta_to_db_pin [lindex [set $side] 2]]] $count [dict size $groups]]
}

# CLOCK PIN SLEW
set worst_slew {0.0 {}}
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}

# REPORT
set failed {}
proc judge {label value limit unit} {
  upvar failed failed
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failed $label
  }
  return [format "%-34s %8.1f %-3s limit %6.1f  %s" $label $value $unit $limit $verdict]
}

set report [open $report_file w]
puts $report "database                           $database"
puts $report "corner                             $corner"
puts $report [format "clock pins                         %d (%d registers, %d RAM)" [llength $sinks] [llength $registers] $macro_pins]
puts $report [judge "insertion delay" $insertion $limit(insertion) ps]
puts $report "  latest                           [lindex $latest 1]"
puts $report [format "    below %s, tap %s; %d sinks within %.0f ps, in %d groups" \
  {*}[lindex [dict get $ends latest] 0] [lindex [dict get $ends latest] 1] $band [lindex [dict get $ends latest] 2]]
puts $report [judge "skew, with OCV below the branch" $skew $limit(skew) ps]
puts $report "  earliest                         [lindex $earliest 1]"
puts $report [format "    below %s, tap %s; %d sinks within %.0f ps, in %d groups" \
  {*}[lindex [dict get $ends earliest] 0] [lindex [dict get $ends earliest] 1] $band [lindex [dict get $ends earliest] 2]]
puts $report [format "  common path to %s: late %.1f, early %.1f ps" $common_name $common_late $common_early]
puts $report [format "%-34s %8.1f ps" "latency spread, nominal" $spread]
puts $report [format "%-34s %8.1f ps" "mean register latency" $mean]
puts $report [judge "port registers from the mean" [lindex $worst_port 0] $allowed ps]
puts $report [format "  %d port registers, %d beyond, worst %s" [dict size $port_registers] $far_ports [lindex $worst_port 1]]
if {$corner eq "TT"} {
  puts $report [judge "clock pin slew" [lindex $worst_slew 0] $limit(typical_slew) ps]
} else {
  puts $report [format "%-34s %8.1f ps" "clock pin slew" [lindex $worst_slew 0]]
}
puts $report "  worst                            [lindex $worst_slew 1]"
puts $report [expr {[llength $failed] ? "clock report: FAIL ([join $failed {, }])" : "clock report: PASS"}]
close $report
puts [exec cat $report_file]

if {[llength $failed]} {
  exit 1
}
