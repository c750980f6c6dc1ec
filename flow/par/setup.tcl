# DESIGN
set design par
set project [file normalize [pwd]]
set build [expr {[info exists ::env(PAR_BUILD)] ? $::env(PAR_BUILD) : "build/par"}]
set netlist [expr {[info exists ::env(PAR_NETLIST)] ? $::env(PAR_NETLIST) : "$build/synth/par.v"}]
set constraints(func) [expr {[info exists ::env(PAR_FUNC_SDC)] ? $::env(PAR_FUNC_SDC) : "$project/constraints/par_func.sdc"}]
set constraints(shift) [expr {[info exists ::env(PAR_SHIFT_SDC)] ? $::env(PAR_SHIFT_SDC) : "$project/constraints/par_shift.sdc"}]

# KIT
set kit(platform_dir) $::env(FLOW_HOME)/platforms/asap7
set kit(lef_dir) $kit(platform_dir)/lef
set kit(lib_dir) $kit(platform_dir)/lib/NLDM
set kit(tech_lef) $kit(lef_dir)/asap7_tech_1x_201209.lef
set kit(make_tracks) $kit(platform_dir)/openRoad/make_tracks.tcl
set kit(vt) {L SL}
set kit(vt_libs) {LVT SLVT}
set kit(cell_lefs) {}
foreach vt $kit(vt) {
  lappend kit(cell_lefs) $kit(lef_dir)/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit(macros) {fakeregfile_128x64 fakeram_256x128}
set kit(site) asap7sc7p5t
set kit(tap_master) TAPCELL_ASAP7_75t_L
set kit(tie_low) {TIELOx1_ASAP7_75t_L L}
set kit(reserved_layers) {M6 M7}
set kit(reserved_period) 4

# LAYERS
set layers(signal) {M2 M7}
set layers(clock) {M4 M7}
set layers(pins_vertical) M5                   ;# north and south edges
set layers(pins_horizontal) M4                 ;# west and east edges
set layers(power) {M1 M2 M5 M8 M9}

# FLOORPLAN
# The outline is fixed by the chip's place for this block, at the size that release 1.0's netlist gave
# at 48% utilization and an aspect of 1.2. The core is set by coordinates and not sized from the cells.
set floorplan(die_width) 206.226               ;# 3,739 sites and the two margins
set floorplan(die_height) 172.530              ;# 623 rows and the two margins
set floorplan(utilisation) 0.48
set floorplan(utilisation_tolerance) 0.02
set floorplan(aspect) 1.2
set floorplan(margin) 2.16                     ;# die edge to core, a multiple of the row and the M4 pitch
set floorplan(halo) 2.0
set floorplan(rob_x) 40.0                      ;# west edge of the reorder-buffer column
set floorplan(bank_y) 15.0                     ;# banks above the south edge of the core
set floorplan(bank_channel) 18.0               ;# between the pins of a mirrored pair
set floorplan(bank_back_gap) 4.0               ;# between the pin-less edges of banks 1 and 2
set floorplan(bank_east_gap) 16.0              ;# bank 3 to the east edge
set floorplan(mouth_depth) 6.0                 ;# soft blockage beyond each channel end
set floorplan(join_density) 0.60
set floorplan(gclk_x) 3.0
set floorplan(rst_n_x) 6.0
set floorplan(tap_distance) 25

# Orientation that puts each RAM's pins where its logic is.
set floorplan(rob_orient) R0
set floorplan(bank_orient) {MY R0 MY R0}

# POWER
set power(rail_width) 0.018
set power(m5_width) 0.12
set power(m5_pitch) 5.376                      ;# 21 periods of the M7 reservation pattern
set power(m8_width) 1.6
set power(m8_pitch) 10.752
set power(m9_width) 1.6
set power(m9_pitch) 10.752

# SPARE CELLS
# An 8 x 6 grid over the core keeps every row site within 20 um of a cluster. The control sites lie
# beside the control registers of each input unit, reorder buffer, join unit and bank writer, taken
# from the placement of release 1.0.
set spare(columns) 8
set spare(rows) 6
set spare(distance) 20.0
set spare(control_sites) {
  {13 118} {12 106} {9 74} {14 52}
  {48 136} {48 119} {62 71} {42 45}
  {88 151} {122 121} {150 116} {167 92}
  {115 114} {128 104} {164 90} {192 42}
}

# PLACEMENT
set place(density) 0.62
set place(timing_driven) 0
set place(routability_driven) 0
set place(setup_margin) 20
set place(layer_adjustment) 0.25
