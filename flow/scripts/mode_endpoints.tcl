source flow/lib/flow.tcl
source flow/par/setup.tcl

set database $::env(ENDPOINTS_DB)
set mode $::env(ENDPOINTS_MODE)
set out $::env(ENDPOINTS_DIR)
file mkdir $out

# SESSION
# The committed SDC is read as it stands, as sign-off reads it, with nothing of the flow's added.
read_db $database
read_kit_libs SS
read_sdc $constraints($mode)

# ENDPOINTS
# An endpoint is untimed when check_setup finds it unconstrained and no set_max_delay bounds it either.
set total [sta::endpoint_count]
if {$total == 0} {
  error "no timing endpoint in $database"
}
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: *" $line]} {
    continue
  }
  lappend unconstrained $line
}
array set bound {}
foreach name [bounded_endpoints $unconstrained] {
  set bound($name) 1
}
set untimed {}
foreach name $unconstrained {
  if {![info exists bound($name)]} {
    lappend untimed $name
  }
}
set untimed [lsort -unique $untimed]
set stream [open $out/untimed_$mode.txt w]
puts $stream "endpoints $total bounded [array size bound]"
puts $stream [join $untimed \n]
close $stream
puts [format "mode %-5s %s: %d endpoints, %d timed (%d by set_max_delay alone), %d untimed" $mode \
  $constraints($mode) $total [expr {$total - [llength $untimed]}] [array size bound] [llength $untimed]]
if {$mode eq "func"} {
  exit 0
}

# AGAINST FUNCTIONAL MODE
# Every endpoint that functional mode times, at a register, clock gate, RAM or output, must be timed
# here too.
set func_file $out/untimed_func.txt
if {![file exists $func_file]} {
  error "no functional endpoint list $func_file"
}
set stream [open $func_file]
set func_lines [split [string trim [read $stream]] \n]
close $stream
if {![regexp {^endpoints (\d+) bounded (\d+)$} [lindex $func_lines 0] -> func_total func_bound]} {
  error "no endpoint count in $func_file"
}
array set func_untimed {}
foreach name [lrange $func_lines 1 end] {
  set func_untimed($name) 1
}

proc endpoint_kind {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
      return RAM
    }
    if {[string match ICG* $master]} {
      return gate
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $clock_pin is_register_clock]} {
        return register
      }
    }
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    return output
  }
  return other
}

array set lost {register 0 gate 0 RAM 0 output 0 other 0}
set examples {}
foreach name $untimed {
  if {[info exists func_untimed($name)]} {
    continue
  }
  set kind [endpoint_kind $name]
  incr lost($kind)
  if {[llength $examples] < 20} {
    lappend examples "$kind $name"
  }
}
set lost_total [expr {$lost(register) + $lost(gate) + $lost(RAM) + $lost(output) + $lost(other)}]

set report [open $out/mode_endpoints.rpt w]
puts $report "database                    $database"
puts $report [format "func  endpoints timed       %d of %d, %d by set_max_delay alone (%s)" \
  [expr {$func_total - [array size func_untimed]}] $func_total $func_bound $constraints(func)]
puts $report [format "shift endpoints timed       %d of %d, %d by set_max_delay alone (%s)" \
  [expr {$total - [llength $untimed]}] $total [array size bound] $constraints(shift)]
puts $report [format "timed in func, not in shift %d (registers %d, clock gates %d, RAMs %d, outputs %d, other %d)" \
  $lost_total $lost(register) $lost(gate) $lost(RAM) $lost(output) $lost(other)]
foreach example $examples {
  puts $report "  $example"
}
puts $report "mode endpoints: [expr {$lost_total ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $out/mode_endpoints.rpt]
if {$lost_total} {
  exit 1
}
