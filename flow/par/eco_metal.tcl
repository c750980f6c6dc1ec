source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir eco]
set reports $out/reports

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set base $::env(ECO_BASE)
set change_files [list $::env(ECO_CHANGE)]
set round [setting ECO_ROUND 1]
set attempt [setting ECO_ATTEMPT 1]
set hold_target [setting ECO_HOLD_TARGET 5.0]
set max_rounds [setting ECO_MAX_ROUNDS 3]
set route_iterations [setting ECO_ROUTE_ITERATIONS 64]
if {[info exists ::env(ECO_REPAIR)]} {
  lappend change_files $::env(ECO_REPAIR)
}
set access_nets {}
if {[info exists ::env(ECO_ACCESS_NETS)]} {
  set stream [open $::env(ECO_ACCESS_NETS)]
  set access_nets [split [string trim [read $stream]] \n]
  close $stream
}

read_db $base/final/par.odb
read_kit_libs {SS FF}
read_kit_rules
set ::clock_tree_built 1
set block [ord::get_db_block]
if {$round == 1 && $attempt == 1} {
  file delete -force $reports
  file mkdir $reports
}
set report_file $reports/eco_metal.rpt

proc note {text} {
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
  puts $text
}

# Extraction runs on a saved database in a session of its own, as in the hold ECO, and a driver
# left without parasitics stops the stage.
proc read_parasitics {spef} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  check_parasitic_annotation
}

proc extract_and_read {database spef} {
  set script [file rootname $spef]_extract.tcl
  set stream [open $script w]
  puts $stream "source flow/lib/flow.tcl
source flow/par/setup.tcl
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$kit(platform_dir)/rcx_patterns.rules
write_spef $spef"
  close $stream
  exec openroad -exit -no_init -threads 4 $script >& [file rootname $spef]_extract.log
  read_parasitics $spef
}

# NAMES
# The database escapes the brackets of bus bits; the change names nets and cells as Verilog does.
proc db_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ \[ \\] \]} $name]
}

# A pin is CELL/PIN, where CELL is a cell of the database or the label of a new cell once mapped.
proc find_iterm {path} {
  global labels mapped
  set split [string last / $path]
  set cell [string range $path 0 [expr {$split - 1}]]
  if {[dict exists $labels $cell] && [dict exists $mapped [dict get $labels $cell]]} {
    set inst [dict get $mapped [dict get $labels $cell]]
  } else {
    set inst [[ord::get_db_block] findInst [db_name $cell]]
  }
  if {$split < 0 || $inst eq "NULL"} {
    error "no cell for pin $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $path"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points of a net's pins: cell centres and port shapes.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc nearest {point points} {
  set best {}
  foreach other $points {
    set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc is_signal_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}]
}

# CHANGE
# Each line is a new cell by master with its pins' nets, or a sink pin moved to another net. A net is
# an existing net, @CELL/PIN for the net on that pin of the signed-off database, or a new net that
# one new cell drives. A cell may name its planned spare (spare=NAME), which must then be free.
set cells {}
set sinks {}
foreach file $change_files {
  set stream [open $file]
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} {
      continue
    }
    switch -- [lindex $words 0] {
      cell {
        set pins {}
        set planned {}
        foreach pair [lrange $words 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
            error "$file:$number: pin not given as PIN=NET: $pair"
          }
          if {$pin eq "spare"} {
            set planned $net
          } else {
            dict set pins $pin $net
          }
        }
        lappend cells [list [lindex $words 1] [lindex $words 2] $pins $planned]
      }
      sink {
        if {[llength $words] != 3} {
          error "$file:$number: a sink line is 'sink CELL/PIN NET'"
        }
        lappend sinks [lrange $words 1 2]
      }
      default {
        error "$file:$number: unknown line: $line"
      }
    }
  }
  close $stream
}

# Nets as the database gives them, before any edit.
proc resolve_net {spec} {
  if {[string index $spec 0] eq "@"} {
    set net [[find_iterm [string range $spec 1 end]] getNet]
    if {$net eq "NULL"} {
      error "$spec has no net"
    }
    return $net
  }
  return [[ord::get_db_block] findNet [db_name $spec]]
}

set labels {}
set mapped {}
set index 0
foreach cell $cells {
  dict set labels [lindex $cell 0] $index
  incr index
}
set new_nets {}
foreach cell $cells {
  lassign $cell label master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$label: no master $master_name"
  }
  dict for {pin spec} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "$label: $master_name has no pin $pin"
    }
    set net [resolve_net $spec]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        error "$label: output $pin would drive the existing net $spec"
      }
      if {[dict exists $new_nets $spec]} {
        error "$label: $spec is driven by [dict get $new_nets $spec] too"
      }
      dict set new_nets $spec $label
    }
  }
}
foreach cell $cells {
  lassign $cell label master_name pins
  dict for {pin spec} $pins {
    if {[resolve_net $spec] eq "NULL" && ![dict exists $new_nets $spec]} {
      error "$label: $spec is neither in the database nor driven by a new cell"
    }
  }
}
foreach sink $sinks {
  lassign $sink path spec
  if {![dict exists $labels [string range $path 0 [expr {[string last / $path] - 1}]]]} {
    find_iterm $path
  }
  if {[resolve_net $spec] eq "NULL" && ![dict exists $new_nets $spec]} {
    error "sink $path: $spec is neither in the database nor driven by a new cell"
  }
}

# SPARE CELLS
# A spare is free while every input sits on the tie net of a spare cluster and its output drives
# nothing. The names of the cells may change, so the tie nets are found by their driver.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_signal_input $iterm]} {
      if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
        set is_free 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set spare_count 0
dict for {master insts} $free {
  incr spare_count [llength $insts]
}
if {$round == 1 && $attempt == 1} {
  note "free spare cells $spare_count in [dict size $tie_nets] clusters"
}

# TIMING BEFORE
# The signed-off database with its own SPEF, over the block and at the changed sink pins.
proc sta_pin {path} {
  set iterm [find_iterm $path]
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc endpoint_slack {path kind} {
  return [get_property [sta_pin $path] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

# The constraints follow the parasitics, as in the hold ECO, because the port budgets take their
# reference register from the clock arrivals at read time.
read_spef -corner ss $base/final/par.spef
read_spef -corner ff $base/final/par.spef
set ::port_reference_corner ff
read_constraints func
read_parasitics $base/final/par.spef
set before(setup) [worst_slack -max -scene ss]
set before(setup_tns) [total_negative_slack -max -scene ss]
set before(hold) [worst_slack -min -scene ff]
set before(hold_tns) [total_negative_slack -min -scene ff]
foreach sink $sinks {
  set path [lindex $sink 0]
  if {[dict exists $labels [string range $path 0 [expr {[string last / $path] - 1}]]]} {
    continue
  }
  set before(setup,$path) [endpoint_slack $path max]
  set before(hold,$path) [endpoint_slack $path min]
}

# Register inputs on the existing nets that the change joins, whose wire will change.
foreach cell $cells {
  foreach spec [dict values [lindex $cell 2]] {
    set net [resolve_net $spec]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_signal_input $iterm] && ![string match spare_* [$inst getName]]
          && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set path [plain_name [$inst getName]]/[[$iterm getMTerm] getName]
        set before(setup,$path) [endpoint_slack $path max]
        set before(hold,$path) [endpoint_slack $path min]
      }
    }
  }
}

# MAPPING
# Each new cell takes the free spare of its master that is nearest to the pins it joins: for an
# existing net its nearest pin, for a new net the sinks moved onto it and the new cells already
# placed. A second pass maps every cell again with all its partners known.
proc cell_points {index} {
  global cells sinks mapped
  lassign [lindex $cells $index] label master_name pins
  set groups {}
  dict for {pin spec} $pins {
    set net [resolve_net $spec]
    set points {}
    if {$net ne "NULL"} {
      set points [net_points $net]
    } else {
      foreach sink $sinks {
        if {[lindex $sink 1] eq $spec && ![catch {find_iterm [lindex $sink 0]} iterm]} {
          lappend points [center [$iterm getInst]]
        }
      }
      set other 0
      foreach cell $cells {
        if {$other != $index && [dict exists $mapped $other]} {
          foreach {other_pin other_spec} [lindex $cell 2] {
            if {$other_spec eq $spec} {
              lappend points [center [dict get $mapped $other]]
            }
          }
        }
        incr other
      }
    }
    if {[llength $points] > 0} {
      lappend groups $pin $points
    }
  }
  return $groups
}

set taken {}
for {set index 0} {$index < [llength $cells]} {incr index} {
  lassign [lindex $cells $index] label master_name pins planned
  if {$planned eq ""} {
    continue
  }
  set spare_inst [$block findInst $planned]
  if {$spare_inst eq "NULL"} {
    error "$label: planned spare $planned is not in the database"
  }
  if {![dict exists $free $master_name] || $spare_inst ni [dict get $free $master_name]
      || [dict exists $taken $planned]} {
    error "$label: planned spare $planned is not a free $master_name"
  }
  dict set mapped $index $spare_inst
  dict set taken $planned 1
}
foreach pass {1 2} {
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] label master_name pins planned
    if {$planned ne ""} {
      continue
    }
    if {[dict exists $mapped $index]} {
      dict unset taken [[dict get $mapped $index] getName]
      dict unset mapped $index
    }
    set groups [cell_points $index]
    set best {}
    set best_cost {}
    foreach spare_inst [expr {[dict exists $free $master_name] ? [dict get $free $master_name] : {}}] {
      if {[dict exists $taken [$spare_inst getName]]} {
        continue
      }
      set cost 0
      set point [center $spare_inst]
      foreach {pin points} $groups {
        incr cost [nearest $point $points]
      }
      if {$best eq {} || $cost < $best_cost} {
        set best $spare_inst
        set best_cost $cost
      }
    }
    if {$best eq {}} {
      error "$label: no free spare $master_name left"
    }
    dict set mapped $index $best
    dict set taken [$best getName] 1
  }
}

# Distance from each spare to the nearest pin of every net that it joins.
note "round $round, session $attempt"
note "spare cells used"
note [format "  %-28s %-9s %-20s %-16s  %5s   %s" change master spare "place (um)" "far" "nearest pin of each net (um)"]
for {set index 0} {$index < [llength $cells]} {incr index} {
  lassign [lindex $cells $index] label master_name pins
  set spare_inst [dict get $mapped $index]
  set point [center $spare_inst]
  set distances {}
  set longest 0.0
  foreach {pin points} [cell_points $index] {
    set distance [um [nearest $point $points]]
    lappend distances $pin $distance
    set longest [expr {max($longest, $distance)}]
  }
  note [format "  %-28s %-9s %-20s (%6.1f, %6.1f)  %5.1f   %s" $label [lindex [split $master_name _] 0] \
    [$spare_inst getName] [um [lindex $point 0]] [um [lindex $point 1]] $longest $distances]
}

# ROUTING LAYERS
set_routing_layers -signal [join $layers(signal) -] -clock M6-M7
foreach {layer adjustment} {M2 0.45 M3 0.30 M4 0.25 M5 0.25 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# RECONNECTION
# Spares are dont_touch, which the database enforces on connections too, so the flag is lifted
# for the edit and set again afterwards. An input that the change does not name stays tied low.
on_one_thread global_route -start_incremental
set touched {}
set created {}
proc net_for {spec} {
  global created
  set net [resolve_net $spec]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $spec]]
    dict set created $spec 1
  }
  return $net
}

proc routed_length {net} {
  tee -variable text -quiet [list report_wire_length -net [$net getName] -detailed_route]
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
    return 0.0
  }
  return $length
}

# Wire of each changed net as signed off, taken before its first edit.
proc touch {net} {
  global touched length_before
  if {![dict exists $touched [$net getName]]} {
    set length_before([$net getName]) [routed_length $net]
    dict set touched [$net getName] 1
  }
}

proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    touch $net
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

for {set index 0} {$index < [llength $cells]} {incr index} {
  lassign [lindex $cells $index] label master_name pins
  set spare_inst [dict get $mapped $index]
  dict for {pin spec} $pins {
    move_iterm [$spare_inst findITerm $pin] [net_for $spec]
  }
}
foreach sink $sinks {
  lassign $sink path spec
  move_iterm [find_iterm $path] [net_for $spec]
}

# CHANGED NETS
# Every net that gained or lost a pin is routed again, the tie nets among them. Nets that could not
# reach a pin in an earlier session are routed again as well, with one pin connected again so that
# the global router gives them a guide.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the access list is not in the database"
  }
  touch $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
on_one_thread global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
  error "global route left overflow: $reports/congestion_eco.rpt"
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# A net that the global router took up again may have lost its wire there, and a changed net may
# have come out without a guide. Both get one pin connected again in a second incremental route.
set late {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [pin_count $net] < 2} {
    continue
  }
  if {([dict exists $touched $name] && [llength [$net getGuides]] == 0)
      || (![dict exists $touched $name] && [$net getWire] eq "NULL")} {
    lappend late $net
  }
}
if {[llength $late] > 0} {
  note "nets given a guide again: [llength $late]"
  on_one_thread global_route -start_incremental
  foreach net $late {
    touch $net
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  on_one_thread global_route -end_incremental
}
set unguided {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[pin_count $net] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}

# DETAILED ROUTE
# Every net keeps its guide, as in the hold ECO, so that the router can route again a neighbour
# whose wire it rips up. A stop on DRT-1231 starts the stage again in a session of its own, from
# the signed-off database, with the nets of those pins routed again too (three sessions at most).
set failed [catch {tee -file $out/route_${round}_$attempt.log [list detailed_route -output_drc $reports/drc.rpt \
  -output_maze $out/maze.log -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1]} message]
if {$failed} {
  set log [read [set stream [open $out/route_${round}_$attempt.log]]]
  close $stream
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || $pins eq ""} {
    error "detailed route failed: $message"
  }
  set names $access_nets
  foreach {- pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route failed on $pin, which has no net in the database"
    }
    note "no access point on $pin, whose net [[$iterm getNet] getName] is routed again in the next session"
    lappend names [[$iterm getNet] getName]
  }
  set list_file $out/access_nets_${round}_$attempt.txt
  set stream [open $list_file w]
  puts $stream [join [lsort -unique $names] \n]
  close $stream
  set ::env(ECO_ACCESS_NETS) $list_file
  set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
  set status [catch {exec openroad -exit -no_init -threads [ord::thread_count] [info script] \
    >& $out/eco_session_${round}_[expr {$attempt + 1}].log} result]
  puts [exec tail -5 $out/eco_session_${round}_[expr {$attempt + 1}].log]
  exit $status
}
if {![design_is_routed -verbose]} {
  error "nets left without a complete wire, named in the ODB-0232 warnings above"
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$markers router violations left, see $reports/drc.rpt"
}

save_stage eco

# TIMING AFTER
extract_and_read $build/eco/par.odb $out/par.spef
set after(setup) [worst_slack -max -scene ss]
set after(setup_tns) [total_negative_slack -max -scene ss]
set after(hold) [worst_slack -min -scene ff]
set after(hold_tns) [total_negative_slack -min -scene ff]

# Endpoints of the changed logic: the sinks that moved and the D pins of the spare flops.
set endpoints {}
foreach sink $sinks {
  lappend endpoints [lindex $sink 0]
}
for {set index 0} {$index < [llength $cells]} {incr index} {
  set spare_inst [dict get $mapped $index]
  foreach iterm [$spare_inst getITerms] {
    if {[is_signal_input $iterm] && [[$iterm getMTerm] getSigType] eq "SIGNAL"
        && [[$spare_inst getMaster] isSequential]} {
      lappend endpoints [lindex $cells $index 0]/[[$iterm getMTerm] getName]
    }
  }
}
# Register inputs on the changed nets, and every endpoint that fell below the hold target, whose
# paths the new wire may have moved.
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[is_signal_input $iterm] && ![string match spare_* [[$iterm getInst] getName]]
        && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend endpoints [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max [expr {$hold_target - 0.05}] \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set endpoints [lsort -unique $endpoints]
set missed {}
foreach path $endpoints {
  set setup [endpoint_slack $path max]
  set hold [endpoint_slack $path min]
  set after(setup,$path) $setup
  set after(hold,$path) $hold
  if {$setup < 0} {
    lappend missed $path setup
  } elseif {$hold < $hold_target} {
    lappend missed $path hold
  }
}

# SLEW AND LOAD OF THE CHANGED NETS
# Each changed net against the limits, on the extracted parasitics at both corners.
set electrical_faults {}
set electrical_lines {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[pin_count $net] < 2} {
    continue
  }
  tee -variable text -quiet [list report_check_types -max_slew -max_capacitance -net [get_nets [plain_name $name]]]
  set section {}
  set figures {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} {
      set section $kind
    } elseif {$section ne "" && [regexp {^\S+\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)} [string trim $line] \
        -> limit value slack state]} {
      dict set figures $section [list $value $limit]
      if {$state ne "MET"} {
        lappend electrical_faults "$name $section $value (limit $limit)"
      }
      set section {}
    }
  }
  # A tie net is a constant, and the kit's tie cell has no capacitance limit, so a check that the
  # timer leaves out there is shown as a dash.
  set tie [string match spare_*_zero $name]
  foreach kind {slew capacitance} {
    if {![dict exists $figures $kind]} {
      if {$tie} {
        dict set figures $kind {- -}
        continue
      }
      error "no max $kind check reported for the changed net $name"
    }
  }
  lassign [concat [dict get $figures slew] [dict get $figures capacitance]] slew slew_limit load load_limit
  lappend electrical_lines [format "  %-44s %7s %7s %8s %8s" [plain_name $name] $slew $slew_limit $load $load_limit]
}

# REPORT
set wire_before 0.0
set wire_after 0.0
set net_lines {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length [routed_length $net]
  lappend net_lines [format "  %-44s %3d pins  %7.1f um  %7.1f um" [plain_name $name] [pin_count $net] \
    $length_before($name) $length]
  set wire_before [expr {$wire_before + $length_before($name)}]
  set wire_after [expr {$wire_after + $length}]
}
note [format "nets routed again: %d (%d new), wire on them %.1f um before and %.1f um after" \
  [dict size $touched] [dict size $created] $wire_before $wire_after]
note [format "  %-44s %8s  %10s  %10s" net pins before after]
foreach line $net_lines {
  note $line
}
note "slew (ps) and load (fF) of the changed nets, worst pin at either corner, with their limits"
note [format "  %-44s %7s %7s %8s %8s" net slew limit load limit]
foreach line $electrical_lines {
  note $line
}
if {[llength $electrical_faults] > 0} {
  error "changed nets over their limits: $electrical_faults"
}

# Used spares with every pin's net, for the spare check of the final database.
set stream [open $out/spares_used.txt w]
for {set index 0} {$index < [llength $cells]} {incr index} {
  set spare_inst [dict get $mapped $index]
  set line "[$spare_inst getName] [[$spare_inst getMaster] getName] [lindex $cells $index 0]"
  foreach iterm [$spare_inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      append line " [[$iterm getMTerm] getName]=[plain_name [[$iterm getNet] getName]]"
    }
  }
  puts $stream $line
}
close $stream
note "timing, flow's extraction (ps)"
note [format "  %-36s %9s %9s" "" before after]
note [format "  %-36s %9.1f %9.1f" "setup SS WNS" $before(setup) $after(setup)]
note [format "  %-36s %9.1f %9.1f" "setup SS TNS" $before(setup_tns) $after(setup_tns)]
note [format "  %-36s %9.1f %9.1f" "hold FF WNS" $before(hold) $after(hold)]
note [format "  %-36s %9.1f %9.1f" "hold FF TNS" $before(hold_tns) $after(hold_tns)]
foreach path $endpoints {
  foreach kind {setup hold} {
    set old [expr {[info exists before($kind,$path)] ? [format %9.1f $before($kind,$path)] : [format %9s -]}]
    note [format "  %-36s %9s %9.1f" "$kind $path" $old $after($kind,$path)]
  }
}
set endpoint_pins {}
foreach path $endpoints {
  lappend endpoint_pins [sta_pin $path]
}
tee -file $reports/changed_paths.rpt -quiet [list report_checks -path_delay max -scenes ss -to $endpoint_pins \
  -format full_clock_expanded -digits 1]
tee -file $reports/changed_paths.rpt -append -quiet [list report_checks -path_delay min -scenes ff \
  -to $endpoint_pins -format full_clock_expanded -digits 1]

# REPAIR WITH SPARES
# A changed endpoint below its target gets a free spare buffer in front of it, a plain one for hold
# and a strong one for setup, and the stage starts again from the signed-off database with the
# change and the buffers. No cell is added.
if {[llength $missed] > 0} {
  if {$round >= $max_rounds} {
    error "changed endpoints still miss after $round rounds: $missed"
  }
  set repair_file $out/repair_$round.txt
  set stream [open $repair_file w]
  if {[info exists ::env(ECO_REPAIR)]} {
    set previous [open $::env(ECO_REPAIR)]
    puts -nonewline $stream [read $previous]
    close $previous
  }
  set count 0
  foreach {path kind} $missed {
    set iterm [find_iterm $path]
    set net [plain_name [[$iterm getNet] getName]]
    set master [expr {$kind eq "hold" ? "BUFx2_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    set name eco_${kind}_${round}_$count
    puts $stream "cell $name $master A=$net Y=$name"
    puts $stream "sink $path $name"
    note "$kind at $path: [format %.1f $after($kind,$path)] ps, spare $master put in front of it"
    incr count
  }
  close $stream
  set ::env(ECO_REPAIR) $repair_file
  set ::env(ECO_ROUND) [expr {$round + 1}]
  set ::env(ECO_ATTEMPT) 1
  unset -nocomplain ::env(ECO_ACCESS_NETS)
  set status [catch {exec openroad -exit -no_init -threads [ord::thread_count] [info script] \
    >& $out/eco_round_[expr {$round + 1}].log} result]
  puts [exec tail -5 $out/eco_round_[expr {$round + 1}].log]
  exit $status
}
note "changed endpoints meet setup and hold ($hold_target ps) on the flow's extraction"
