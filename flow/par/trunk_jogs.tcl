# TRUNK WIRE OFF M6 AND M7
# The trunk must stay on M6 and M7 apart from vias and pin access. trunk_jogs returns each trunk net
# (the nets of the trunk's non-default rule) with its shapes on other layers that lie more than
# 1.5 um from any of its pins, as {layer xMin yMin xMax yMax} in database units. The trunk stage
# (flow/par/trunk_stage.sh) routes such nets again, and the final stage reports any that are left.
proc trunk_jogs {} {
  global kit kit_rules
  set block [ord::get_db_block]
  set access [dbu 1.5]
  set rule_name [dict get $kit_rules(trunk_ndr) name]
  set jogs {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $kit(reserved_layers)} {
          continue
        }
        set near_pin 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set near_pin 1
            break
          }
        }
        if {!$near_pin} {
          dict lappend jogs [$net getName] [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
  }
  return $jogs
}
