source flow/lib/flow.tcl
source flow/par/setup.tcl

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set stream [open $::env(SPARE_LIST)]
set planned [split [string trim [read $stream]] \n]
close $stream
if {[llength $planned] == 0} {
  error "$::env(SPARE_LIST) lists no spare cell"
}

# SPARES USED BY AN ECO
# SPARE_USED names the file of an ECO stage: each used spare with the net of every pin.
set used {}
if {[info exists ::env(SPARE_USED)]} {
  set stream [open $::env(SPARE_USED)]
  foreach line [split [string trim [read $stream]] \n] {
    set words [regexp -all -inline {\S+} $line]
    set pins {}
    foreach pair [lrange $words 3 end] {
      if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
        error "$::env(SPARE_USED): pin not given as PIN=NET: $line"
      }
      dict set pins $pin $net
    }
    dict set used [lindex $words 0] $pins
  }
  close $stream
  if {[dict size $used] == 0} {
    error "$::env(SPARE_USED) names no used spare"
  }
}

proc plain_name {name} {
  return [string map {\\[ \[ \\] \]} $name]
}

# PLANNED SPARES
# Each must keep its master, site, orientation and fixed status. An unused one has every input on its
# cluster's tie net and drives nothing, and a used one has exactly the nets that the ECO gave it.
set faults {}
set seen 0
set used_seen 0
foreach entry $planned {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name: missing"
    continue
  }
  incr seen
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name: master [[$inst getMaster] getName], planned $master"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend faults "$name: at [$inst getLocation] [$inst getOrient], planned $x $y $orient"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name: status [$inst getPlacementStatus]"
  }
  regexp {^(spare_\d+)_} $name -> cluster
  if {[dict exists $used $name]} {
    incr used_seen
    set pins [dict get $used $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [plain_name [[$iterm getNet] getName]]}]
      if {![dict exists $pins $pin]} {
        lappend faults "$name/$pin: on $net, not named by the ECO"
      } elseif {$net ne [dict get $pins $pin]} {
        lappend faults "$name/$pin: on $net, the ECO gave it [dict get $pins $pin]"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [string match *_tie $name]} {
      if {$net eq "NULL" || [$net getName] ne "${cluster}_zero"} {
        lappend faults "$name/$pin: does not drive ${cluster}_zero"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend faults "$name/$pin: drives [$net getName]"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_zero"} {
      lappend faults "$name/$pin: on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${cluster}_zero"
    }
  }
}

# Every spare in the database is in the plan.
set extra 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr extra
  }
}
set extra [expr {$extra - $seen}]
if {$extra != 0} {
  lappend faults "$extra spare cells not in the plan"
}

set report [open $::env(SPARE_REPORT) w]
puts $report [format "spare and tie cells planned  %d" [llength $planned]]
puts $report [format "spare and tie cells found    %d" $seen]
if {[dict size $used] > 0} {
  puts $report [format "spare cells used by the ECO  %d of %d listed" $used_seen [dict size $used]]
  if {$used_seen != [dict size $used]} {
    lappend faults "[expr {[dict size $used] - $used_seen}] used spares of the ECO are not in the plan"
  }
}
puts $report [format "faults                       %d" [llength $faults]]
foreach fault [lrange $faults 0 19] {
  puts $report "  $fault"
}
close $report
puts [exec cat $::env(SPARE_REPORT)]
if {[llength $faults] > 0} {
  error "[llength $faults] spare cells differ from their plan"
}
