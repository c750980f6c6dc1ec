# CLOCK
# The chip's clock controller sends the scan shift clock on the gclk pin, so it shares the functional tree.
create_clock -name scan_clk -period 5000 [get_ports gclk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is left free. Held at 1 by case analysis, it would let OpenSTA pass no clock edge through the
# clock gates, and every register and RAM pin behind a gate would go untimed. The scan flops time D and
# SI alike, and the gates ENA and SE, so every path of either value of scan_en is timed.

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
# Every port is timed against scan_clk, because the scan flops time D and SI whatever scan_en holds.
source /opt/signoff/sdc.tcl
# A flow session with both corners loaded can name the corner whose mean the reference register must
# match (port_reference_corner), since the register nearest the mean at both corners can sit a few ps
# off the fast corner's own mean, which is where hold is repaired.
if {[info exists ::port_reference_corner]} {
    set outside [at_corner_mean_arrival scan_clk $::port_reference_corner]
} else {
    set outside [at_mean_arrival scan_clk]
}

set shift_in [get_ports {geo*_valid geo*_flit* geo*_side* vtx*_valid vtx*_desc* ras*_ready attr*_req_valid attr*_req_slot* attr*_free scan_in*}]
set shift_out [get_ports {geo*_ready vtx*_ready ras*_valid ras*_desc* attr*_rsp_valid attr*_rsp_data* scan_out*}]
set_input_delay {*}$outside -max 2500 $shift_in
set_input_delay {*}$outside -min 0 $shift_in
set_output_delay {*}$outside -max 2500 $shift_out
set_output_delay {*}$outside -min 0 $shift_out

# SCAN ENABLE
# The tester holds scan_en steady for the whole shift, so it is timed as a static input: bounded by the
# tester's lead time of half a shift period, with no hold check. Its lead time and hold at the tester
# are measured on the routed database by make scan-en-timing.
set_max_delay -ignore_clock_latency 2500 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# RESET
# rst_n is asynchronous to the scan clock and goes only to the first synchroniser stage. Its path is bounded instead of
# timed against the clock, so that the synchroniser stays beside the pin at the southwest corner.
set_max_delay -ignore_clock_latency 200 -from [get_ports rst_n] -to [get_pins u_reset.u_sync.u_stage1/D]
# The synchroniser resolves any arrival relative to the edge, so the asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
