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

    write_timing_model -library_name par_$part -cell_name par $out/par_$part.lib
  }

  default {
    error "unknown view part $part"
  }
}
