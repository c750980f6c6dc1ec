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

proc plain_name {name} {
  return [string map {\\[ \[ \\] \]} $name]
}

# STATE OF EACH SPARE
# A spare is free while every input sits on its cluster's tie net and its output drives nothing.
set used_lines {}
set free_cells {}
set cells 0
set ties 0
foreach entry $planned {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name: not in $::env(SPARE_DB)"
  }
  regexp {^(spare_\d+)_(.+)$} $name -> cluster kind
  if {$kind eq "tie"} {
    incr ties
    continue
  }
  incr cells
  set free 1
  set driven {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set free 0
        lappend driven [plain_name [$net getName]]
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_zero"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_cells $cluster $kind
  } else {
    set short [lindex [split $master _] 0]
    lappend used_lines [format "  %-22s %-9s %s" $name $short [expr {$driven eq "" ? "(no output net)" : [join $driven " "]}]]
  }
}

# VIEW
set view [open $::env(SPARE_VIEW) w]
puts $view "# Spare cells of par after the metal-only ECO, written by flow/scripts/spare_view.tcl from the final database"
puts $view [format "%-26s %d" "spare clusters" [expr {$ties}]]
puts $view [format "%-26s %d" "spare cells" $cells]
puts $view [format "%-26s %d" "used" [llength $used_lines]]
puts $view [format "%-26s %d" "free" [expr {$cells - [llength $used_lines]}]]
puts $view "used spares and the net that each drives"
foreach line $used_lines {
  puts $view $line
}
puts $view "free spares of each cluster"
foreach entry $planned {
  lassign $entry name
  if {[regexp {^(spare_\d+)_tie$} $name -> cluster]} {
    set kinds [expr {[dict exists $free_cells $cluster] ? [dict get $free_cells $cluster] : {}}]
    puts $view [format "  %-9s %2d  %s" $cluster [llength $kinds] [join $kinds " "]]
  }
}
close $view
puts [exec head -8 $::env(SPARE_VIEW)]
