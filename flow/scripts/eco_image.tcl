proc save_eco_images {database used out} {
  read_db $database
  file mkdir $out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  # CHANGED NETS AND USED SPARES
  # Every net on a used spare is selected (yellow), the used spares are highlighted in red (group 4)
  # and the other spares in blue (group 7), over the cell outlines.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  set stream [open $used]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set spares {}
  set nets {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    dict set spares [lindex $words 0] 1
    foreach pair [lrange $words 3 end] {
      regexp {^[^=]+=(.+)$} $pair -> net
      dict set nets $net 1
    }
  }
  if {[dict size $spares] == 0} {
    error "$used names no used spare"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spares $name]} {
      gui::highlight_inst $name 4
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 7
    }
  }
  foreach net [dict keys $nets] {
    if {[string match spare_*_zero $net]} {
      continue
    }
    if {[select -type Net -name [string map {[ \\[ ] \\]} $net]] == 0} {
      error "changed net $net is not in $database"
    }
  }
  save_image -area $area -resolution [expr {[lindex $area 2] / 700.0}] $out/changed_nets.png

  # Close-up of the input units along the west edge
  set close [list 0 40 45 135]
  save_image -area $close -resolution [expr {45.0 / 500.0}] $out/changed_nets_inputs.png
  foreach image {changed_nets changed_nets_inputs} {
    if {![file exists $out/$image.png]} {
      error "$out/$image.png was not written"
    }
  }
}

# The GUI stays open after an error, so the session exits either way.
if {[catch {save_eco_images $::env(IMAGES_DB) $::env(IMAGES_USED) $::env(IMAGES_DIR)} message]} {
  puts "Error: $message"
  exit 1
}
exit
