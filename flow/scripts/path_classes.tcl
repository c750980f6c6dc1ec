source flow/lib/flow.tcl
source flow/par/setup.tcl

set database $::env(CLASSES_DB)
set spef $::env(CLASSES_SPEF)
set mode $::env(CLASSES_MODE)
set report_file $::env(CLASSES_REPORT)
file mkdir [file dirname $report_file]

# SESSION
# Setup at the slow corner. The parasitics come before the constraints, since the port budgets count
# from the registers' mean clock arrival.
read_db $database
read_kit_libs SS
read_spef $spef
check_parasitic_annotation
set ::clock_tree_built 1
read_constraints $mode

# PATH CLASSES
# A path belongs to its port's interface if it starts at an input or ends at an output, then to a RAM
# if it starts or ends on one, and otherwise to the unit of its capturing register.
proc unit_class {name} {
  foreach {pattern class} {
    u_xbar.* "crossbar arbitration and queues"
    u_input* "input-unit records"
    u_rob* "reorder buffer"
    u_join* "join queues"
    u_bank* "bank writer"
    u_reset.* "reset synchroniser"
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return "other"
}

proc is_ram_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [string match fake* [[$inst getMaster] getName]]
}

proc path_class {start end} {
  global mode
  if {$mode eq "shift"} {
    return "scan shift"
  }
  if {[get_property $start is_port]} {
    set port [get_full_name $start]
    regexp {^([a-z]+)} $port all interface
    return "$interface inputs"
  }
  if {[get_property $end is_port]} {
    set port [get_full_name $end]
    regexp {^([a-z]+)} $port all interface
    return "$interface outputs"
  }
  if {[is_ram_pin $start]} {
    return "RAM reads"
  }
  if {[is_ram_pin $end]} {
    return "RAM inputs"
  }
  return [unit_class [get_full_name $end]]
}

proc point_pin {point} {
  return [get_property $point pin]
}

# Cell, wire and clock parts of a path. The clock part is the launch arrival at the start.
proc path_parts {path_end} {
  set points [get_property $path_end points]
  set cell 0.0
  set wire 0.0
  set stages 0
  set previous ""
  set launch [get_property [lindex $points 0] arrival]
  foreach point $points {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set pin [point_pin $point]
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [expr {$cell + $step}]
        incr stages
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $point
    set previous_arrival $arrival
  }
  return [list $launch $cell $wire $stages]
}

# ENDPOINTS
# Every timed endpoint, so that a class with no violation still shows its worst slack.
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
array set count {}
array set violating {}
array set tns {}
array set worst {}
array set worst_end {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint]]
  if {![info exists count($class)]} {
    set count($class) 0
    set violating($class) 0
    set tns($class) 0.0
    set worst($class) $slack
    set worst_end($class) $path_end
  }
  incr count($class)
  if {$slack < 0} {
    incr violating($class)
    set tns($class) [expr {$tns($class) + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set worst_end($class) $path_end
  }
}

# REPORT
set stream [open $report_file w]
puts $stream "mode $mode, setup at SS, [llength $path_ends] timed endpoints"
puts $stream ""
puts $stream [format "%-34s %9s %9s %9s %10s %10s %9s %9s %7s" class endpoints violating "worst ps" "TNS ps" \
  "launch ps" "cells ps" "wire ps" stages]
foreach class [lsort [array names count]] {
  lassign [path_parts $worst_end($class)] launch cell wire stages
  puts $stream [format "%-34s %9d %9d %9.1f %10.1f %10.1f %9.1f %9.1f %7d" $class $count($class) $violating($class) \
    $worst($class) $tns($class) $launch $cell $wire $stages]
}
puts $stream ""
foreach class [lsort [array names count]] {
  set path_end $worst_end($class)
  puts $stream "worst path of $class: [get_full_name [get_property $path_end startpoint]] to\
    [get_full_name [get_property $path_end endpoint]]"
}
close $stream

# Each report_checks searches again and frees the path ends found above, so the worst paths are
# named first.
foreach class [lsort [array names count]] {
  set path_end $worst_end($class)
  foreach side {startpoint endpoint} {
    set pin [get_property $path_end $side]
    set terminal($class,$side) [list [get_property $pin is_port] [get_full_name $pin]]
  }
}
foreach class [lsort [array names count]] {
  puts "=== $class"
  set ends {}
  foreach side {startpoint endpoint} {
    lassign $terminal($class,$side) is_port name
    lappend ends [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
  }
  report_checks -path_delay max -from [lindex $ends 0] -to [lindex $ends 1] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
