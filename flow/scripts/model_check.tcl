source flow/lib/flow.tcl
source flow/par/setup.tcl

set start [clock seconds]
set part $::env(MODEL_CHECK_PART)
set corner $::env(MODEL_CHECK_CORNER)
set dir [file normalize $::env(MODEL_CHECK_DIR)]
file mkdir $dir
set netlist_file $build/final/par.v
set spef $build/final/par.spef
set flat_file $dir/flat_$corner.tcl
set interfaces {geo vtx ras attr scan}

# PORT FIGURES
# Counted as write_timing_model counts its arcs, from the arrival at the input port. Setup is the data
# delay to each check plus its margin less the capture clock latency, and hold is the latency plus the
# margin less the delay, both without uncertainty. Clock to output is the arrival at the port from the
# gclk edge. Each proc returns the worst figure with its path, and the ports it reached.
proc input_figure {ports side} {
  set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst {}
  set reached {}
  foreach end $ends {
    set launch [[$end path] start_path]
    set data [expr {([$end data_arrival_time] - [$launch arrival]) * 1e12}]
    set latency [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set figure [expr {$side eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
    set port [get_full_name [$launch pin]]
    dict set reached $port 1
    if {$worst eq {} || $figure > [lindex $worst 0]} {
      set worst [list $figure $port [get_full_name [$end pin]]]
    }
  }
  return [list $worst [dict keys $reached]]
}

proc output_figure {ports} {
  set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 2]
  set worst {}
  set reached {}
  foreach end $ends {
    set figure [expr {[$end data_arrival_time] * 1e12}]
    set port [get_full_name [$end pin]]
    dict set reached $port 1
    if {$worst eq {} || $figure > [lindex $worst 0]} {
      set worst [list $figure [get_full_name [[[$end path] start_path] pin]] $port]
    }
  }
  return [list $worst [dict keys $reached]]
}

proc interface_ports {interface held} {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $interface*] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } elseif {[get_full_name $port] ni $held} {
      lappend inputs $port
    }
  }
  return [list $inputs $outputs]
}

switch -- $part {
  flat {
    # SESSION
    # The final netlist and its parasitics at one corner, under the constraints that the views are
    # written from: the functional SDC without its input drivers, parasitics read before and after it.
    read_kit_lefs
    read_kit_libs $corner
    read_verilog $netlist_file
    link_design $design
    set ::clock_tree_built 1

    set file [open $constraints(func)]
    set text [read $file]
    close $file
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
    if {[regexp -line {^[^#]*set_driving_cell} $text]} {
      error "set_driving_cell left in the check's copy of $constraints(func)"
    }
    set sdc $dir/model_$corner.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file

    read_spef $spef
    read_sdc $sdc
    read_spef $spef
    check_parasitic_annotation

    # PORT CONDITIONS
    set clocks [get_clocks *]
    if {[llength $clocks] != 1} {
      error "expected one clock in $constraints(func), found [llength $clocks]"
    }
    set clock [lindex $clocks 0]
    set held {}
    foreach port [all_inputs] {
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend held [get_full_name $port]
      }
    }
    set loads {}
    foreach port [all_outputs] {
      dict set loads [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]] 1
    }
    if {[dict size $loads] != 1} {
      error "outputs carry different loads: [dict keys $loads] fF"
    }

    set file [open $flat_file.tmp w]
    puts $file [list set flat(clock) [get_name $clock]]
    puts $file [list set flat(clock_port) [get_full_name [get_property $clock sources]]]
    puts $file [list set flat(period) [get_property $clock period]]
    puts $file [list set flat(load) [dict keys $loads]]
    puts $file [list set flat(held) $held]

    # FLAT FIGURES
    # First with the block's derates, as sign-off and the chip's flat timing see the block, which the
    # models are judged against, then with the derates set aside, as write_timing_model writes its arcs
    # before the views add the derates.
    foreach derates {with without} {
      if {$derates eq "without"} {
        unset_timing_derate
      }
      foreach interface $interfaces {
        lassign [interface_ports $interface $held] inputs outputs
        foreach figure {setup hold clock_to_output} side {max min max} {
          if {$figure eq "clock_to_output"} {
            set found [output_figure $outputs]
          } else {
            set found [input_figure $inputs $side]
          }
          puts $file [list set flat($derates,$interface,$figure) [lindex $found 0]]
        }
      }
    }
    puts $file [list set flat(session) [expr {[clock seconds] - $start}]]
    close $file
    file rename -force $flat_file.tmp $flat_file
    puts "flat timing at $corner: [expr {[clock seconds] - $start}] s"
  }

  model {
    set model_file [file normalize $::env(MODEL_CHECK_LIB)]
    source $flat_file

    # MODEL CONTEXT
    # The model is read as the top reads it: a wrapper with the netlist's ports instantiates it, and
    # the timer adds the model's own pin capacitance to the port load.
    read_liberty $model_file
    set file [open $netlist_file]
    set declarations {}
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
      } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
      }
    }
    close $file
    if {[llength $declarations] == 0} {
      error "no port declaration in $netlist_file"
    }
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set wrapper $dir/par_context_$corner.v
    set file [open $wrapper w]
    puts $file "module par_context ([join $names {, }]);"
    foreach declaration $declarations {
      puts $file "  [join [lsearch -all -inline -not $declaration {}]];"
    }
    puts $file "  $design u_$design ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design par_context

    create_clock -name $flat(clock) -period $flat(period) [get_ports $flat(clock_port)]
    set_propagated_clock [all_clocks]
    set_load $flat(load) [all_outputs]
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ne $flat(clock_port)} {
        lappend inputs $port
      }
    }
    set_input_delay 0 -clock $flat(clock) $inputs
    set_output_delay 0 -clock $flat(clock) [all_outputs]

    # TOLERANCE
    # A model figure may differ from the flat one by 3 ps or 1% of it, whichever is larger.
    proc allowed {interface figure flat_figure} {
      return [expr {max(3.0, 0.01 * abs($flat_figure))}]
    }

    # COMPARISON
    set failures 0
    set lines {}
    set coverage {}
    foreach interface $interfaces {
      lassign [interface_ports $interface $flat(held)] inputs outputs
      foreach figure {setup hold clock_to_output} side {max min max} {
        if {$figure eq "clock_to_output"} {
          set expected [lmap port $outputs {get_full_name $port}]
          lassign [output_figure $outputs] model reached
        } else {
          set expected [lmap port $inputs {get_full_name $port}]
          lassign [input_figure $inputs $side] model reached
        }
        set missing {}
        foreach port $expected {
          if {$port ni $reached} {
            lappend missing $port
          }
        }
        set bare $flat(without,$interface,$figure)
        set derated $flat(with,$interface,$figure)
        if {[llength $expected] == 0 || $model eq {} || $bare eq {} || $derated eq {}} {
          lappend lines [format "%-9s  %-15s  %s" $interface $figure \
            "FAIL  [expr {[llength $expected] == 0 ? "no port" : $model eq {} ? "no model arc" : "no flat path"}]"]
          incr failures
          continue
        }
        if {[llength $missing]} {
          lappend coverage "$interface $figure: [llength $missing] of [llength $expected] ports without an arc, first [lindex $missing 0]"
          incr failures
        }
        set difference [expr {[lindex $model 0] - [lindex $derated 0]}]
        set tolerance [allowed $interface $figure [lindex $derated 0]]
        set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          incr failures
        }
        set model_pin [lindex $model [expr {$figure eq "clock_to_output" ? 2 : 1}]]
        lappend lines [format "%-9s  %-15s %7.1f %7.1f %6.1f %7.1f  %-7s %9.1f %6.1f  %s; %s -> %s" \
          $interface $figure [lindex $model 0] [lindex $derated 0] [expr {round(10 * $difference) / 10.0}] $tolerance $verdict \
          [lindex $bare 0] [expr {[lindex $model 0] - [lindex $bare 0]}] $model_pin {*}[lrange $derated 1 2]]
      }
    }

    # REPORT
    set library [get_name [get_libs -quiet *]]
    set report_file $dir/model_check_$corner.rpt
    set report [open $report_file w]
    puts $report "model check at $corner"
    puts $report "model                 $model_file (library $library)"
    puts $report "flat timing           $netlist_file with $spef"
    puts $report "port conditions       $constraints(func) without set_driving_cell, clock propagated,"
    puts $report "                      outputs loaded by $flat(load) fF, held inputs: [join $flat(held) {, }]"
    puts $report "compared              flat figures with the block's derates, which the views add to the model's arcs;"
    puts $report "                      the model's clock to output at $flat(load) fF plus its own pin capacitance"
    puts $report ""
    puts $report [format "%-9s  %-15s %7s %7s %6s %7s  %-7s %9s %6s  %s" interface figure model flat \
      diff allowed verdict underated gap "model pin; flat path"]
    foreach line $lines {
      puts $report $line
    }
    foreach line $coverage {
      puts $report "ports: $line"
    }
    puts $report ""
    puts $report "figures in ps; underated is the flat figure with the derates set aside, gap the model's difference to it"
    puts $report [format "sessions              flat %d s, model %d s" $flat(session) [expr {[clock seconds] - $start}]]
    puts $report "model check at $corner: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
    close $report
    puts [exec cat $report_file]

    if {$failures} {
      exit 1
    }
  }

  default {
    error "unknown model check part $part"
  }
}
