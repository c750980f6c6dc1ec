source flow/lib/flow.tcl
source flow/par/setup.tcl

set part $::env(VIEWS_PART)
set out [file normalize $::env(VIEWS_DIR)]
set work $out/work
file mkdir $work
set spef $build/final/par.spef

proc edge_of {box die} {
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  foreach {edge distance} $distances {
    if {$best eq {} || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

read_db $build/final/par.odb

switch -- $part {
  layout {
    # ABSTRACT
    # write_abstract_lef also covers the implants and M9 with obstructions. M9 holds nothing but the
    # supply straps, which are the pins, so both are taken out and the top can strap onto the pins.
    set block [ord::get_db_block]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M9" &&
              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
            error "M9 shape of [$net getName] is not a pin"
          }
        }
      }
    }

    write_abstract_lef -bloat_occupied_layers $work/par_bloated.lef
    set file [open $work/par_bloated.lef]
    set lef [read $file]
    close $file
    regsub -all -line {^    LAYER (?!M[1-8] )\S+ ;\n(?:     RECT .*\n)+} $lef {} lef

    # The chip's feeds cross the block on the reserved M6 and M7 tracks, so the obstructions of those
    # layers leave each track's corridor open, as wide as the rule figures count it.
    read_kit_rules
    set die [$block getDieArea]
    foreach entry $kit_rules(reserved) {
      lassign $entry layer axis offset pitch period phase width spacing
      set length [expr {$axis eq "x" ? [$die dx] : [$die dy]}]
      set across [um [expr {$axis eq "x" ? [$die dy] : [$die dx]}]]
      set first [expr {[dbu $offset] + $phase * [dbu $pitch]}]
      set step [expr {$period * [dbu $pitch]}]
      set half [expr {[dbu $width] / 2 + [dbu $spacing]}]
      set stripes {}
      set low 0
      for {set centre $first} {$centre - $half < $length} {incr centre $step} {
        lappend stripes [list $low [expr {$centre - $half}]]
        set low [expr {$centre + $half}]
      }
      if {$low < $length} {
        lappend stripes [list $low $length]
      }
      set obstruction "    LAYER $layer ;\n"
      foreach stripe $stripes {
        lassign $stripe low high
        if {$axis eq "x"} {
          append obstruction [format "     RECT  %.3f 0 %.3f %.3f ;\n" [um $low] [um $high] $across]
        } else {
          append obstruction [format "     RECT  0 %.3f %.3f %.3f ;\n" [um $low] $across [um $high]]
        }
      }
      if {![regsub -line "^    LAYER $layer ;\n(?:     RECT .*\n)+" $lef $obstruction lef]} {
        error "no $layer obstruction in the abstract"
      }
    }

    set file [open $out/par.lef w]
    puts -nonewline $file $lef
    close $file

    # PIN ORDER
    # West and east edges run north to south, north and south edges west to east.
    set die [$block getDieArea]
    array set pins {west {} east {} north {} south {}}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [edge_of $box $die]
        set along [expr {$edge in {west east} ? -$y : $x}]
        lappend pins($edge) [list $along [$bterm getName] [$layer getName] [um $x] [um $y]]
      }
    }
    set file [open $out/par.pins w]
    puts $file "# edge order pin layer x_um y_um"
    foreach edge {west north east south} {
      set order 0
      foreach pin [lsort -real -index 0 $pins($edge)] {
        lassign $pin - name layer x y
        puts $file [format "%-5s %4d %-24s %s %.3f %.3f" $edge $order $name $layer $x $y]
        incr order
      }
    }
    close $file
  }

  func -
  shift {
    read_kit_libs SS
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc $constraints($part)
    write_sdc -no_timestamp $out/par_$part.sdc
  }

  ss -
  tt -
  ff {
    # One corner a session: with several loaded, the fast model takes the slow corner's clock to output.
    read_kit_libs [string toupper $part]
    set ::clock_tree_built 1

    # MODEL CONSTRAINTS
    # The functional SDC without its input drivers: write_timing_model adds the driver's delay into every
    # arc, that of the clock port too, and the top puts its own driver in front of each port.
    set file [open $constraints(func)]
    set text [read $file]
    close $file
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
    if {[regexp -line {^[^#]*set_driving_cell} $text]} {
      error "set_driving_cell left in the model's copy of $constraints(func)"
    }
    set sdc $work/model_$part.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file

    # The port budgets measure the propagated tree, so the parasitics are read before the SDC. They
    # are read again after it because a load set later is timed wrongly until then.
    read_spef $spef
    read_sdc $sdc
    read_spef $spef

    # DERATES
    # write_timing_model leaves the SDC's set_timing_derate out of every arc, so the model would be
    # optimistic against the block as sign-off and the chip's flat timing see it. Each arc therefore
    # gets the difference that the derates make at its port, read from the port's worst slack or
    # arrival with the derates and without, for rise and fall alike:
    #   setup   figure = period - uncertainty - input delay - launch latency (late) - slack
    #   hold    figure = launch latency (early) + input delay - uncertainty - slack
    # where the launch latency is that of the reference pin of the port delays, which the derates also
    # move. An output arc is shifted so that, at the port's own load (the SDC's set_load plus the
    # model's pin capacitance, as a top reads it), it gives the port's arrival with the derates: besides
    # the derates, write_timing_model misses part of the delay of a long port wire that also feeds
    # gates inside the block (12 ps at FF for vtx2_ready, driven from 67 um away). The rest of each
    # output table keeps the model's own slope. The clock tree paths scale with the derate of the
    # tree's cells and wires, which is uniform, so they take the ratio of the reference pin's latency
    # with and without the derates.
    # The figures come from a session of their own: a model written after them, or figures read after
    # the model, came out different, so each comes from a session that has timed nothing else.
    if {[info exists ::env(VIEWS_FIGURES)]} {
      set references [array names ::clock_arrival::chosen]
      if {[llength $references] != 1} {
        error "expected one reference pin for the port delays, found [llength $references]"
      }
      set reference [get_pins [lindex [split [lindex $references 0] ,] 1]]
      set clock_ports [lmap source [get_property [get_clocks *] sources] {get_full_name $source}]
      set inputs {}
      foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend inputs $port
        }
      }
      proc number {object property} {
        set value [get_property $object $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          return {}
        }
        return $value
      }
      proc port_figures {inputs reference} {
        set figures {}
        foreach side {max min} {
          dict set figures latency,$side [number $reference arrival_${side}_rise]
        }
        foreach port $inputs {
          set name [get_full_name $port]
          foreach side {max min} {
            foreach edge {rise fall} {
              dict set figures $name,$side,$edge [number [sta::get_port_pin $port] slack_${side}_$edge]
            }
          }
        }
        foreach port [all_outputs] {
          set name [get_full_name $port]
          set pin [sta::get_port_pin $port]
          foreach edge {rise fall} {
            dict set figures $name,arrival,$edge [number $pin arrival_max_$edge]
          }
          dict set figures $name,load,- [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        }
        return $figures
      }
      set with [port_figures $inputs $reference]
      unset_timing_derate
      set without [port_figures $inputs $reference]
      set file [open $work/derates_$part.tcl.tmp w]
      puts $file [list set with $with]
      puts $file [list set without $without]
      close $file
      file rename -force $work/derates_$part.tcl.tmp $work/derates_$part.tcl
      exit 0
    }

    write_timing_model -library_name par_$part -cell_name par $work/par_${part}_underated.lib

    file delete $work/derates_$part.tcl
    set ::env(VIEWS_FIGURES) 1
    exec openroad -exit -no_init -threads 4 [info script] >& $work/derates_$part.log
    unset ::env(VIEWS_FIGURES)
    source $work/derates_$part.tcl
    foreach side {max min} {
      if {[dict get $with latency,$side] eq {} || [dict get $without latency,$side] eq {}
          || [dict get $without latency,$side] <= 0} {
        error "no clock latency at the reference pin of the port delays"
      }
    }
    set shift(max) [expr {[dict get $with latency,max] - [dict get $without latency,max]}]
    set shift(min) [expr {[dict get $with latency,min] - [dict get $without latency,min]}]
    set ratio(max_clock_tree_path) [expr {[dict get $with latency,max] / [dict get $without latency,max]}]
    set ratio(min_clock_tree_path) [expr {[dict get $with latency,min] / [dict get $without latency,min]}]
    # offset(pin,timing type,edge) in ps; an arc without one stops the view.
    foreach key [dict keys $with *,*,*] {
      lassign [split $key ,] name side edge
      set a [dict get $with $key]
      set b [dict get $without $key]
      if {$a eq {} || $b eq {}} {
        continue
      }
      switch -- $side {
        max {set offset(\"$name\",setup_rising,$edge) [expr {($b - $a) - $shift(max)}]}
        min {set offset(\"$name\",hold_rising,$edge) [expr {$shift(min) - ($a - $b)}]}
        arrival {set arrival(\"$name\",$edge) $a}
        load {set load(\"$name\") $a}
      }
    }

    # Linear in the load between the table's points, and beyond its ends along the nearest two.
    proc table_value {index values at} {
      if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "output table of [llength $values] values over [llength $index] loads"
      }
      set i 1
      while {$i < [llength $index] - 1 && [lindex $index $i] < $at} {
        incr i
      }
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }

    # The arcs' delay and constraint tables take the offsets; transitions and capacitances stay.
    set file [open $work/par_${part}_underated.lib]
    set lines [split [read $file] \n]
    close $file
    set pin {}
    set type {}
    set group {}
    set capacitance {}
    set index {}
    set changed 0
    set largest 0.0
    set text {}
    foreach line $lines {
      if {[regexp {^\s*pin\((\S+)\)\s*\{} $line -> pin]} {
        set type {}
        set capacitance {}
      } elseif {[regexp {^\s*capacitance\s*:\s*(\S+)\s*;} $line -> value] && $capacitance eq {}} {
        set capacitance $value
      } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
        set index [lmap value [split $index ,] {string trim $value}]
      } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> group]} {
      } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
        set group {}
      } elseif {[regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values] && $group ne {}} {
        set edge [expr {$group in {cell_rise rise_constraint} ? "rise" : "fall"}]
        set values [split $values ,]
        if {$type eq "rising_edge" && [info exists arrival($pin,$edge)]} {
          set at [expr {$load($pin) + $capacitance}]
          set offset($pin,$type,$edge) [expr {$arrival($pin,$edge) - [table_value $index $values $at]}]
        }
        if {[info exists ratio($type)]} {
          set values [lmap value $values {format %.5f [expr {$value * $ratio($type)}]}]
        } elseif {[info exists offset($pin,$type,$edge)]} {
          set add $offset($pin,$type,$edge)
          set largest [expr {max($largest, abs($add))}]
          set values [lmap value $values {format %.5f [expr {$value + $add}]}]
        } else {
          error "no derate figure for the $type $group arc of pin $pin"
        }
        set line "${indent}values(\"[join $values ,]\");"
        set group {}
        incr changed
      } elseif {[regexp {^\s*values\(} $line] && $group ne {}} {
        error "table of $type $group at pin $pin spans lines, which the derate step does not read"
      }
      lappend text $line
    }
    if {$changed == 0} {
      error "no arc took the derates"
    }
    set file [open $out/par_$part.lib w]
    puts -nonewline $file [join $text \n]
    close $file
    puts [format "derates: %d tables, largest offset %.1f ps, clock tree paths x%.4f (max) x%.4f (min)" \
      $changed $largest $ratio(max_clock_tree_path) $ratio(min_clock_tree_path)]
  }

  default {
    error "unknown view part $part"
  }
}
