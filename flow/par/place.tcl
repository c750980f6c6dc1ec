source flow/lib/flow.tcl
source flow/par/setup.tcl
source flow/par/scan_enable.tcl
set out [stage_dir place]

load_stage gpl
read_constraints func
set_kit_routing
set_kit_dont_use
apply_kit_padding

# SCAN ENABLE TREE
# Leaves of up to 48 SE pins on BUFx4f, levels of up to 8 on BUFx12f: at placement, 512, 64, 8 and 1
# buffers and a port buffer, 477 ps from the pin to the last SE pin at SS.
scan_enable_tree scan_en 48 8 BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# REPAIR
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $place(setup_margin)

# LEGALISATION
detailed_placement
on_one_thread optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/reports
tee -file $reports/timing.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_worst_slack -min -digits 1}
# The worst path of each kind, then the ten worst endpoints.
set registers [all_registers -edge_triggered]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports {gclk rst_n}]]
set macros [get_cells -filter "ref_name =~ fake*"]
set kinds [list \
  "register to register" [list -from $registers -to $registers] \
  "input to register" [list -from $inputs] \
  "register to output" [list -to [all_outputs]] \
  "from the RAMs" [list -through [get_pins -of_objects $macros -filter "direction == output"]] \
  "to the RAMs" [list -to [get_pins -of_objects $macros -filter "direction == input"]]]

proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n#### $text"
  close $channel
}

close [open $reports/paths.rpt w]
foreach {kind options} $kinds {
  heading $reports/paths.rpt $kind
  tee -file $reports/paths.rpt -quiet -append [list report_checks -path_delay max {*}$options \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
}
heading $reports/paths.rpt "worst endpoints"
tee -file $reports/paths.rpt -quiet -append {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
tee -file $reports/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $reports/area.rpt -quiet {report_design_area}
tee -file $reports/area.rpt -quiet -append {report_cell_usage}

global_connect

save_stage place
