# CLOCK
create_clock -name gclk -period 869 [get_ports gclk]
set_clock_uncertainty -setup 30 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low, so every clock gate follows its enable and every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The two RAMs have typical views only, so they get twice the margin at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
# A flow session with both corners loaded can name the corner whose mean the reference register must
# match (port_reference_corner), since the register nearest the mean at both corners can sit a few ps
# off the fast corner's own mean, which is where hold is repaired.
if {[info exists ::port_reference_corner]} {
    set outside [at_corner_mean_arrival gclk $::port_reference_corner]
} else {
    set outside [at_mean_arrival gclk]
}

# geometry links, west
set geo_in [get_ports {geo*_valid geo*_flit* geo*_side*}]
set geo_out [get_ports geo*_ready]
set_input_delay {*}$outside -max 433.2 $geo_in
set_input_delay {*}$outside -min 0 $geo_in
set_output_delay {*}$outside -max 433.2 $geo_out
set_output_delay {*}$outside -min 0 $geo_out

# vertex descriptors, north
set vtx_in [get_ports {vtx*_valid vtx*_desc*}]
set vtx_out [get_ports vtx*_ready]
set_input_delay {*}$outside -max 331.8 $vtx_in
set_input_delay {*}$outside -min 0 $vtx_in
set_output_delay {*}$outside -max 331.8 $vtx_out
set_output_delay {*}$outside -min 0 $vtx_out

# raster descriptors, east
set ras_in [get_ports ras*_ready]
set ras_out [get_ports {ras*_valid ras*_desc*}]
set_input_delay {*}$outside -max 433.2 $ras_in
set_input_delay {*}$outside -min 0 $ras_in
set_output_delay {*}$outside -max 433.2 $ras_out
set_output_delay {*}$outside -min 0 $ras_out

# attribute requests and read data, south
set attr_in [get_ports {attr*_req_valid attr*_req_slot* attr*_free}]
set attr_out [get_ports {attr*_rsp_valid attr*_rsp_data*}]
set_input_delay {*}$outside -max 433.2 $attr_in
set_input_delay {*}$outside -min 0 $attr_in
set_output_delay {*}$outside -max 391.7 $attr_out
set_output_delay {*}$outside -min 0 $attr_out

# scan, south
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$outside -max 433.2 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 433.2 $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# RESET
# rst_n is asynchronous to gclk and goes only to the first synchroniser stage. Its path is bounded instead of timed
# against the clock, so that the synchroniser stays beside the pin at the southwest corner.
set_max_delay -ignore_clock_latency 200 -from [get_ports rst_n] -to [get_pins u_reset.u_sync.u_stage1/D]
# The synchroniser resolves any arrival relative to the edge, so the asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
