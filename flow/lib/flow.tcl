# KIT FILES

proc kit_lib_files {corner} {
  global kit
  set files {}
  foreach vt $kit(vt_libs) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $kit(lib_dir)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro $kit(macros) {
    lappend files $kit(lib_dir)/$macro.lib
  }
  return $files
}

proc read_kit_lefs {} {
  global kit
  read_lef $kit(tech_lef)
  foreach lef $kit(cell_lefs) {
    read_lef $lef
  }
  foreach macro $kit(macros) {
    read_lef $kit(lef_dir)/$macro.lef
  }
}

# Setup timing runs at the slow corner alone, hold at the fast one once the tree exists.
proc read_kit_libs {{corners SS}} {
  source $::kit(platform_dir)/liberty_suppressions.tcl
  if {[llength $corners] == 1} {
    foreach file [kit_lib_files $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [kit_lib_files $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

proc read_kit_rules {} {
  global kit_rules
  source $::build/kit/rules.tcl
}

# The words '-clock CLOCK -reference_pin PIN' for the register nearest the clock's mean arrival at one
# corner, chosen as the sign-off command's at_mean_arrival chooses it in a session of that corner alone.
proc at_corner_mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "at_corner_mean_arrival: no mean arrival of $clock at corner $corner, only [dict keys $means]"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "at_corner_mean_arrival: $name reaches no register upright at corner $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}

# PARASITICS
# Every driver must carry parasitics once a SPEF is read, or it would time as a fast net. A free
# spare's output has no net and so no parasitics, and OpenSTA still lists it as an unannotated
# driver, so an unannotated pin is accepted only when it is on no net.
proc check_parasitic_annotation {} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> listing partial]} {
    error "no parasitic annotation report:\n$annotation"
  }
  set open {}
  set unconnected 0
  foreach name [regexp -all -inline {\S+} $listing] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr unconnected
    } else {
      lappend open $name
    }
  }
  if {[llength $open] > 0 || $partial > 0} {
    error "parasitics leave [llength $open] drivers unannotated and $partial partly annotated: [lrange $open 0 19]"
  }
  return $unconnected
}

# STAGES

proc stage_dir {stage} {
  set dir $::build/$stage
  file mkdir $dir/reports
  return $dir
}

proc load_stage {stage {corners SS}} {
  read_db $::build/$stage/par.odb
  read_kit_libs $corners
  read_kit_rules
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/par.odb.tmp
  file rename -force $dir/par.odb.tmp $dir/par.odb
}

# Only the five-or-more-pin masters get padding, and only during legalisation.
proc apply_kit_padding {} {
  global kit_rules
  set masters {}
  foreach name $kit_rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend masters $name
    }
  }
  set_placement_padding -masters $masters -left $kit_rules(padding_sites) -right $kit_rules(padding_sites)
}

proc read_constraints {mode} {
  read_sdc $::constraints($mode)
  source $::kit(platform_dir)/setRC.tcl
}

# The endpoints among the named ones that a path reaches with a required time. check_setup lists an
# endpoint that set_max_delay alone bounds as unconstrained, and this finds such endpoints in one search.
proc bounded_endpoints {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    return {}
  }
  set bounded {}
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    lappend bounded [get_full_name [$end pin]]
  }
  return [lsort -unique $bounded]
}

# Repair leaves a net that case analysis holds constant alone, and the functional constraints hold
# scan_en at 0, so scan_en is freed while its 17,000 SE pins get their buffer tree, and held at 0 again
# for functional timing.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

proc set_kit_routing {} {
  global layers
  set_routing_layers -signal [join $layers(signal) -] -clock [join $layers(clock) -]
  set_global_routing_layer_adjustment [join $layers(signal) -] $::place(layer_adjustment)
}

# Small and weak cells stay out of repair, as in the kit's own flow, and so do the scan and
# clock-gate cells that only the netlist may bring.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# UNITS

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CELLS

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return NULL
}

proc is_synchroniser {inst} {
  return [regexp {(^|[./])u_sync[./]} [$inst getName]]
}

# TRACKS
# The kit's patterns, except that every reserved track of M6 and M7 is left out of the grid.
proc add_track_pattern {grid axis origin step limit} {
  set count [expr {($limit - $origin) / $step + 1}]
  if {$axis eq "x"} {
    $grid addGridPatternX $origin $count $step
  } else {
    $grid addGridPatternY $origin $count $step
  }
}

proc make_kit_tracks {} {
  global kit_rules
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set limit(x) [$die xMax]
  set limit(y) [$die yMax]
  set base(x) [$die xMin]
  set base(y) [$die yMin]
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  array set reserved {}
  foreach entry $kit_rules(reserved) {
    lassign $entry layer axis - - period phase
    set reserved($layer,$axis) [list $period $phase]
  }
  array set seen {}
  foreach entry $kit_rules(tracks) {
    lassign $entry layer offset(x) pitch(x) offset(y) pitch(y)
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$grid eq "NULL"} {
      set grid [odb::dbTrackGrid_create $block $tech_layer]
    }
    foreach axis {x y} {
      if {[info exists seen($layer,$axis,$offset($axis),$pitch($axis))]} {
        continue
      }
      set seen($layer,$axis,$offset($axis),$pitch($axis)) 1
      set origin [expr {$base($axis) + [dbu $offset($axis)]}]
      set step [dbu $pitch($axis)]
      if {[info exists reserved($layer,$axis)]} {
        lassign $reserved($layer,$axis) period phase
        for {set j 0} {$j < $period} {incr j} {
          if {$j != $phase} {
            add_track_pattern $grid $axis [expr {$origin + $j * $step}] [expr {$period * $step}] $limit($axis)
          }
        }
      } else {
        add_track_pattern $grid $axis $origin $step $limit($axis)
      }
    }
  }
}

# ONE THREAD
# A rebuild must give the same block and the same views. optimize_mirroring breaks ties between
# orientations of equal wire length in an order that varied from run to run on four threads, also
# when it alone ran on one, so the place and clock stages run on one thread as a whole (see the
# Makefile). Every global route runs on one thread as well, since the router works in batches on
# worker threads; one grt stage on four threads and one on one thread from the same clock-stage
# database gave the same route. The stage's thread count is restored afterwards.
proc on_one_thread {args} {
  set threads [ord::thread_count]
  set_thread_count 1
  set failed [catch {uplevel 1 $args} message options]
  set_thread_count $threads
  return -options $options $message
}
