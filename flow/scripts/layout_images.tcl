proc save_images {database out} {
  read_db $database
  file mkdir $out
  file delete -force {*}[glob -nocomplain $out/*.png]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set resolution [expr {[lindex $area 2] / 700.0}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  # LAYOUT
  set images {layout density power}
  save_image -area $area -resolution $resolution $out/layout.png

  # PLACEMENT DENSITY
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -area $area -resolution $resolution $out/density.png
  gui::dump_heatmap Placement $out/density.csv
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # POWER GRID
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -area $area -resolution $resolution $out/power.png

  # SPARE CLUSTERS
  # Spares drawn in blue (group 7) over the cell outlines, RAMs as outlines.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 7
      incr spares
    }
  }
  if {$spares == 0} {
    error "no spare_* cells in $database"
  }
  save_image -area $area -resolution $resolution $out/spares.png
  gui::clear_highlights -1
  lappend images spares

  # FLOORPLAN
  # Only a routed database has the clock trunk's wires, so a placed one gets no floorplan picture.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true

    # Unit cells by name prefix
    # Groups 0, 8, 2, 3 and 4 draw green, orange, cyan, magenta and red. The RAMs stay out of every
    # group, so they show as outlines.
    array set group {u_input 0 u_xbar 8 u_rob 2 u_join 3 u_bank 4}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(u_[a-z]+)} [$inst getName] -> unit] && [info exists group($unit)]} {
        gui::highlight_inst [$inst getName] $group($unit)
      } elseif {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 7
      }
    }

    # Clock trunk
    # The trunk is selected rather than highlighted, because the selection is drawn in yellow over
    # every highlight group.
    if {[select -type Net -name clock_trunk_*] == 0} {
      error "no clock_trunk_* nets in $database"
    }
    select -type Inst -name clock_trunk_*
    select -type Net -name [[[$block findBTerm gclk] getNet] getName]

    save_image -area $area -resolution [expr {[lindex $area 2] / 560.0}] $out/floorplan.png
    lappend images floorplan
  }

  foreach image $images {
    if {![file exists $out/$image.png]} {
      error "$out/$image.png was not written"
    }
  }
}

# The GUI stays open after an error, so the session exits either way.
if {[catch {save_images $::env(IMAGES_DB) $::env(IMAGES_DIR)} message]} {
  puts "Error: $message"
  exit 1
}
exit
