source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir floorplan]

read_kit_lefs
read_kit_libs SS
read_kit_rules
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Pins are snapped to their tracks, which the placer reports one by one.
suppress_message PPL 70

# STARTING AREA
# Taken for the netlist as it will stand after the scan swap, with padding in force.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set area(cells) 0.0
set area(scan) 0.0
set area(padding) 0.0
set area(macros) 0.0
set area(join) 0.0
set count(scan) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [master_area $master]
  if {[$master isBlock]} {
    set area(macros) [expr {$area(macros) + $cell}]
    continue
  }
  set area(cells) [expr {$area(cells) + $cell}]
  set twin [scan_twin $master]
  if {$twin ne "NULL" && ![is_synchroniser $inst]} {
    set extra [expr {[master_area $twin] - $cell}]
    set area(scan) [expr {$area(scan) + $extra}]
    set cell [expr {$cell + $extra}]
    incr count(scan)
    set master $twin
  }
  if {[$master getName] in $kit_rules(padded_masters)} {
    set pad [expr {2 * $kit_rules(padding_sites) * $site_width * $row_height}]
    set area(padding) [expr {$area(padding) + $pad}]
    set cell [expr {$cell + $pad}]
  }
  if {[string match u_join* [$inst getName]]} {
    set area(join) [expr {$area(join) + $cell}]
  }
}
set area(total) [expr {$area(cells) + $area(scan) + $area(padding) + $area(macros)}]

# OUTLINE
set margin $floorplan(margin)
set die_width $floorplan(die_width)
set die_height $floorplan(die_height)
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_kit_tracks

set_kit_routing

# SCAN FLOPS
source flow/par/scan_swap.tcl

# MACROS
# Positions are kept on the site grid in x, and in y on a multiple of 2.16 um, which is both a row
# height and an M4 pitch multiple, so every RAM pin lands on an M4 track.
proc macro_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}

proc place_ram {inst x y orient} {
  global margin site_width
  set x [expr {$margin + round($x / $site_width) * $site_width}]
  set y [expr {$margin + round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set rob_master fakeregfile_128x64
set bank_master fakeram_256x128
set rob_height [um [[[ord::get_db] findMaster $rob_master] getHeight]]
set rob_width [um [[[ord::get_db] findMaster $rob_master] getWidth]]
set bank_height [um [[[ord::get_db] findMaster $bank_master] getHeight]]
set bank_width [um [[[ord::get_db] findMaster $bank_master] getWidth]]

array set rob [macro_of $rob_master {u_rob(\d)}]
array set bank [macro_of $bank_master {u_bank(\d)}]
if {[array size rob] != 4 || [array size bank] != 4} {
  error "expected four $rob_master and four $bank_master instances, found [array size rob] and [array size bank]"
}

# Reorder-buffer RAMs, raster 0 at the north, spread evenly over the column.
set rob_gap [expr {($core_height - 4 * $rob_height) / 5.0}]
for {set r 0} {$r < 4} {incr r} {
  set y [expr {$core_height - ($r + 1) * ($rob_gap + $rob_height)}]
  place_ram $rob($r) $floorplan(rob_x) $y $floorplan(rob_orient)
}

# Banks from the east edge: 3 and 2 share a channel, then 1 and 0 share the next.
set x3 [expr {$core_width - $floorplan(bank_east_gap) - $bank_width}]
set x2 [expr {$x3 - $floorplan(bank_channel) - $bank_width}]
set x1 [expr {$x2 - $floorplan(bank_back_gap) - $bank_width}]
set x0 [expr {$x1 - $floorplan(bank_channel) - $bank_width}]
foreach r {0 1 2 3} x [list $x0 $x1 $x2 $x3] {
  place_ram $bank($r) $x $floorplan(bank_y) [lindex $floorplan(bank_orient) $r]
}

set halo [dbu $floorplan(halo)]
foreach r {0 1 2 3} {
  $rob($r) setHalo $halo $halo $halo $halo 0
  $bank($r) setHalo $halo $halo $halo $halo 0
}

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the channel ends, where the bank pins' routing fans out.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set mouths {}
foreach {west east} {0 1 2 3} {
  set left [lindex [macro_box $bank($west)] 2]
  set right [lindex [macro_box $bank($east)] 0]
  set bottom [lindex [macro_box $bank($west)] 1]
  set top [lindex [macro_box $bank($west)] 3]
  lappend mouths [list $left $top $right [expr {$top + $floorplan(mouth_depth)}]]
  lappend mouths [list $left [expr {$bottom - $floorplan(mouth_depth)}] $right $bottom]
}
foreach mouth $mouths {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth {dbu $value}]]
  $blockage setSoft
}

# PINS
# Each interface is spread evenly over its stretch of edge, in index order and then bit order.
proc port_bits {pattern} {
  set bits {}
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend bits [get_name $port]
  }
  return [lsort -dictionary $bits]
}

proc place_pin_row {pins edge from to} {
  global die_width die_height layers
  set count [llength $pins]
  if {$count == 0} {
    error "no pins to place on the $edge edge"
  }
  set step [expr {($to - $from) / double($count)}]
  set layer [expr {$edge in {north south} ? $layers(pins_vertical) : $layers(pins_horizontal)}]
  set size [expr {$edge in {north south} ? {0.024 0.2} : {0.2 0.024}}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc interface_pins {prefix index fields} {
  set pins {}
  foreach field $fields {
    lappend pins {*}[port_bits ${prefix}${index}_$field]
  }
  return $pins
}

set edge_low [expr {$margin + 2.0}]
set west_span [expr {($die_height - 2 * $edge_low) / 4.0}]
for {set s 0} {$s < 4} {incr s} {
  set top [expr {$die_height - $edge_low - $s * $west_span}]
  set pins [interface_pins geo $s {valid ready side* flit*}]
  place_pin_row [lreverse $pins] west [expr {$top - $west_span}] $top
}

# Descriptor pins sit over their join units. Each unit lies between its pins and its bank writer's
# channel, so joins 0 and 1 meet over the middle of the first channel, 1 and 2 over the banks' backs,
# and 2 and 3 over the middle of the second channel.
set join_west [expr {[lindex [macro_box $rob(0)] 2] + $floorplan(halo)}]
set north_cuts [list $join_west \
  [expr {([lindex [macro_box $bank(0)] 2] + [lindex [macro_box $bank(1)] 0]) / 2.0}] \
  [expr {([lindex [macro_box $bank(1)] 2] + [lindex [macro_box $bank(2)] 0]) / 2.0}] \
  [expr {([lindex [macro_box $bank(2)] 2] + [lindex [macro_box $bank(3)] 0]) / 2.0}] \
  [expr {$die_width - $edge_low}]]
for {set r 0} {$r < 4} {incr r} {
  place_pin_row [interface_pins vtx $r {valid ready desc*}] north [lindex $north_cuts $r] [lindex $north_cuts [expr {$r + 1}]]
}

set east_span [expr {($die_height - 2 * $edge_low) / 4.0}]
for {set r 0} {$r < 4} {incr r} {
  set top [expr {$die_height - $edge_low - $r * $east_span}]
  set pins [interface_pins ras $r {valid ready desc*}]
  place_pin_row [lreverse $pins] east [expr {$top - $east_span}] $top
}

set south_middle [expr {$die_width / 2.0}]
set attr_span [expr {($die_width - $edge_low - $south_middle - 1.0) / 4.0}]
for {set r 0} {$r < 4} {incr r} {
  set left [expr {$south_middle + 1.0 + $r * $attr_span}]
  set pins [interface_pins attr $r {req_valid req_slot* free rsp_valid rsp_data*}]
  place_pin_row $pins south $left [expr {$left + $attr_span}]
}

place_pin -pin_name gclk -layer $layers(pins_vertical) -location [list $floorplan(gclk_x) 0] \
  -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name rst_n -layer $layers(pins_vertical) -location [list $floorplan(rst_n_x) 0] \
  -pin_size {0.024 0.2} -force_to_die_boundary
set scan_pins [concat [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
place_pin_row $scan_pins south [expr {$floorplan(rst_n_x) + 4.0}] [expr {$south_middle - 1.0}]

# TAPS
# Rows are cut a halo's width around every RAM, and each row segment gets a tap at both ends.
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $kit(tap_master) -endcap_master $kit(tap_master) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# JOIN REGION
# North of the banks and east of the column; its density is estimated from the netlist's join cells.
set core [core_box]
set join_box [list $join_west [expr {[lindex [macro_box $bank(0)] 3] + $floorplan(halo)}] \
  [lindex $core 2] [lindex $core 3]]
set join_region [expr {([lindex $join_box 2] - [lindex $join_box 0]) * ([lindex $join_box 3] - [lindex $join_box 1])}]
set join_density [expr {$area(join) / $join_region}]

# REPORT
set utilisation [expr {$area(total) / ($core_width * $core_height)}]
set report [open $out/reports/floorplan.rpt w]
puts $report [format "standard cells          %10.1f um2" $area(cells)]
puts $report [format "scan swap, %5d flops   %10.1f um2" $count(scan) $area(scan)]
puts $report [format "padding                 %10.1f um2" $area(padding)]
puts $report [format "macros                  %10.1f um2" $area(macros)]
puts $report [format "total                   %10.1f um2" $area(total)]
puts $report [format "core                    %10.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "die                     %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilisation at start    %10.1f %%" [expr {100 * $utilisation}]]
puts $report [format "join region             %s um, %.0f um2" [lmap v $join_box {format %.2f $v}] $join_region]
puts $report [format "join cells              %10.1f um2" $area(join)]
puts $report [format "join density estimate   %10.1f %%" [expr {100 * $join_density}]]
foreach r {0 1 2 3} {
  puts $report [format "rob%d  %-28s %s %s" $r [$rob($r) getName] [$rob($r) getOrient] [lmap v [macro_box $rob($r)] {format %.3f $v}]]
}
foreach r {0 1 2 3} {
  puts $report [format "bank%d %-28s %s %s" $r [$bank($r) getName] [$bank($r) getOrient] [lmap v [macro_box $bank($r)] {format %.3f $v}]]
}
close $report
puts [exec cat $out/reports/floorplan.rpt]

if {$join_density > $floorplan(join_density)} {
  error [format "join region density estimate %.1f%% is over %.0f%%" [expr {100 * $join_density}] [expr {100 * $floorplan(join_density)}]]
}

save_stage floorplan
