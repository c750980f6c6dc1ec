source flow/lib/flow.tcl
source flow/par/setup.tcl

# Each run writes one part of the hand-off, chosen by VIEWS_PART: layout (abstract, netlist, parasitics,
# pin order), a mode's SDC (func, shift) or a corner's timing model (SS, TT, FF).
set part $::env(VIEWS_PART)
set out [file normalize $::env(VIEWS_DIR)]
file mkdir $out
set database $build/final/par.odb
set spef $build/final/par.spef

proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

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

switch -- $part {
  layout {
    read_db $database
    read_kit_libs SS

    # ABSTRACT AND NETLIST
    write_abstract_lef -bloat_occupied_layers $out/par.lef
    write_verilog -remove_cells [physical_masters] $out/par.v

    # PARASITICS
    # The kit has one set of extraction rules, so the three corners' files hold the same values.
    foreach corner {ss tt ff} {
      file copy -force $spef $out/par_$corner.spef
      file mtime $out/par_$corner.spef [clock seconds]
    }

    # PIN ORDER
    # Signal pins by edge, in order along it: west and east from north to south, north and south from
    # west to east. The supply pins are the M9 straps over the whole block.
    set block [ord::get_db_block]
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
    read_db $database
    read_kit_libs SS
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc $constraints($part)
    write_sdc -no_timestamp $out/par_$part.sdc
  }

  SS -
  TT -
  FF {
    read_db $database
    read_kit_libs $part
    set ::clock_tree_built 1

    # write_timing_model would count the clock port's driving cell into every arc, so the clock
    # port is left without one here. Every other input keeps the SDC's driver.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_ports [get_name $source]
        }
      }
      set kept {}
      foreach port [lindex $args end] {
        if {[get_name $port] ni $clock_ports} {
          lappend kept $port
        }
      }
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }

    # The port delays take their reference pins from the propagated tree, so parasitics come first,
    # and again after the SDC's loads.
    read_spef $spef
    read_sdc $constraints(func)
    read_spef $spef
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name par_[string tolower $part] -cell_name par $out/par_[string tolower $part].lib
  }

  default {
    error "unknown view part $part"
  }
}
