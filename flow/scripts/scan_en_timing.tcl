source flow/lib/flow.tcl
source flow/par/setup.tcl

set start [clock seconds]
set database $::env(SCAN_EN_DB)
set spef $::env(SCAN_EN_SPEF)
set corner $::env(SCAN_EN_CORNER)
set report_file $::env(SCAN_EN_REPORT)
file mkdir [file dirname $report_file]

# SESSION
# One corner a session, under the shift constraints, which leave scan_en free.
read_db $database
read_kit_libs $corner
set ::clock_tree_built 1
read_constraints shift
read_spef $spef
check_parasitic_annotation

# SCAN ENABLE PINS
array set expected {flop 0 gate 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr expected(flop)
  } elseif {[string match ICG* $master]} {
    incr expected(gate)
  }
}
array set found {flop 0 gate 0}
set pins {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[string match SDFH* [$master getName]]} {
    set kind flop
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    continue
  }
  incr found($kind)
  set kind_of([get_full_name $pin]) $kind
  lappend pins $pin
}
if {[llength $pins] == 0} {
  error "no SE pin of a scan flop or clock gate in $database"
}
foreach kind {flop gate} {
  if {$found($kind) != $expected($kind)} {
    error "found $found($kind) SE pins of $expected($kind) [expr {$kind eq "flop" ? "scan flops" : "clock gates"}]"
  }
}

# THE SDC'S OWN BOUND
# The shift constraints bound scan_en by set_max_delay and cut its hold check. The bound's slack is
# recorded beside the tester's figures.
set port [get_ports scan_en]
set end [lindex [find_timing_paths -from $port -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
if {$end eq {}} {
  error "no path from scan_en to an SE pin under the SDC's bound"
}
set sdc_slack [expr {[$end slack] * 1e12}]

# ARRIVALS FROM THE PORT EDGE
# The SDC's exceptions on scan_en are taken off, and scan_en now switches on the scan_clk edge at time
# zero, at the input of the SDC's driving cell, so each arrival counts from that edge and takes in the
# driving cell's delay. Clock arrivals count from the same edge on gclk.
unset_path_exceptions -from $port
set_input_delay 0 -clock scan_clk $port

proc data_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set value {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ scan_clk } [$path tag]] || [string match "*(clock*" [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$value eq {} || ($side eq "max" ? $time > $value : $time < $value)} {
        set value $time
      }
    }
    $paths finish
  }
  return $value
}

sta::worst_slack_cmd max
set missing {}
foreach kind {flop gate} {
  set latest($kind) {}
  set earliest($kind) {}
}
foreach pin $pins {
  set name [get_full_name $pin]
  set late [data_arrival $pin max]
  set early [data_arrival $pin min]
  if {$late eq {} || $early eq {}} {
    lappend missing $name
    continue
  }
  set kind $kind_of($name)
  if {$latest($kind) eq {} || $late > [lindex $latest($kind) 0]} {
    set latest($kind) [list $late $name]
  }
  if {$earliest($kind) eq {} || $early < [lindex $earliest($kind) 0]} {
    set earliest($kind) [list $early $name]
  }
}
if {[llength $missing]} {
  error "[llength $missing] SE pins have no arrival from scan_en, first [lindex $missing 0]"
}

# TESTER FIGURES
# Lead time, scan_en switch to the next scan_clk edge: latest arrival plus setup less the earliest
# clock arrival at the cell. Hold side, scan_clk edge to the earliest scan_en switch: latest clock
# arrival plus hold less the earliest arrival. Both are taken cell by cell, without the SDC's
# uncertainty, and both are judged at every corner.
set lead {}
set hold {}
foreach side {max min} {
  set ends [find_timing_paths -from $port -to $pins -path_delay $side -group_path_count [llength $pins] \
    -endpoint_path_count 1]
  if {[llength $ends] != [llength $pins]} {
    error "[llength $ends] $side checks for [llength $pins] SE pins"
  }
  foreach end $ends {
    if {![$end is_check]} {
      error "no timing check at [get_full_name [$end pin]]"
    }
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set clock_arrival [expr {[$end target_clk_delay] * 1e12}]
    if {$side eq "max"} {
      set figure [expr {$arrival + $margin - $clock_arrival}]
      if {$lead eq {} || $figure > [lindex $lead 0]} {
        set lead [list $figure [get_full_name [$end pin]] $arrival $margin $clock_arrival]
      }
    } else {
      set figure [expr {$clock_arrival + $margin - $arrival}]
      if {$hold eq {} || $figure > [lindex $hold 0]} {
        set hold [list $figure [get_full_name [$end pin]] $arrival $margin $clock_arrival]
      }
    }
  }
}

# BUDGETS
# The tester switches scan_en at least half a shift period ahead of the next edge, and keeps it
# steady for 500 ps after an edge.
set budget(lead) [expr {[info exists ::env(SCAN_EN_BUDGET_PS)] ? $::env(SCAN_EN_BUDGET_PS) : 2500.0}]
set budget(hold) [expr {[info exists ::env(SCAN_EN_HOLD_BUDGET_PS)] ? $::env(SCAN_EN_HOLD_BUDGET_PS) : 500.0}]
foreach side {lead hold} {
  if {![string is double -strict $budget($side)]} {
    error "$side budget '$budget($side)' is not a number of ps"
  }
}
set period [get_property [get_clocks scan_clk] period]
if {$budget(lead) > $period} {
  error "lead time budget $budget(lead) ps exceeds the shift period of [format %.0f $period] ps"
}
set verdict(lead) [expr {[lindex $lead 0] <= $budget(lead) ? "pass" : "FAIL"}]
set verdict(hold) [expr {[lindex $hold 0] <= $budget(hold) ? "pass" : "FAIL"}]

# REPORT
set report [open $report_file w]
puts $report "scan enable timing at $corner"
puts $report "database              $database"
puts $report "parasitics            $spef"
puts $report "counted from          the scan_en edge at the input of the SDC's driving cell, whose delay is"
puts $report "                      included; clock arrivals likewise from the scan_clk edge at gclk"
puts $report "                      with the SDC's derates, without its uncertainty"
puts $report [format "SE pins               %d (%d scan flops, %d clock gates), every one reached" [llength $pins] \
  $found(flop) $found(gate)]
foreach kind {flop gate} label {"scan flops" "clock gates"} {
  puts $report [format "latest,   %-11s %8.1f ps  %s" $label {*}$latest($kind)]
  puts $report [format "earliest, %-11s %8.1f ps  %s" $label {*}$earliest($kind)]
}
puts $report [format "tester lead time      %8.1f ps  budget %6.1f  %s" [lindex $lead 0] $budget(lead) $verdict(lead)]
puts $report [format "  at %s: arrival %.1f + setup %.1f - clock %.1f" {*}[lrange $lead 1 end]]
puts $report [format "hold after the edge   %8.1f ps  budget %6.1f  %s" [lindex $hold 0] $budget(hold) $verdict(hold)]
puts $report [format "  at %s: clock %.1f + hold %.1f - arrival %.1f" [lindex $hold 1] [lindex $hold 4] \
  [lindex $hold 3] [lindex $hold 2]]
puts $report [format "SDC bound             slack %.1f ps" $sdc_slack]
puts $report [format "session               %d s" [expr {[clock seconds] - $start}]]
set failed [expr {$verdict(lead) eq "FAIL" || $verdict(hold) eq "FAIL"}]
puts $report "scan enable timing at $corner: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_file]

if {$failed} {
  exit 1
}
