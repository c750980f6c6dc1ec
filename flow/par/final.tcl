source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir final]
set reports $out/reports

load_stage eco {SS FF}
set ::clock_tree_built 1
read_constraints func

# CHECKS
# Fill went in before detailed routing.
check_placement -verbose
global_connect

# TRUNK JOGS
# The trunk stage routed trunk jogs again before the ECO. Any that the ECO's routing left are
# reported here, and the rule figures fail on them.
source flow/par/trunk_jogs.tcl
set jogs [trunk_jogs]
set trunk_report [open $reports/trunk_jogs.rpt w]
puts $trunk_report "trunk nets with wire off M6 and M7, pin access aside: [dict size $jogs]"
dict for {name shapes} $jogs {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $trunk_report [format "  %-28s %s %.3f %.3f %.3f %.3f um" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}
close $trunk_report

# DATABASE, DEF AND NETLIST
save_stage final
write_def $out/par.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/par.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform_dir)/rcx_patterns.rules
write_spef $out/par.spef
read_spef -corner ss $out/par.spef
read_spef -corner ff $out/par.spef

# TIMING
tee -file $reports/timing.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -max -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/timing.rpt -quiet -append {report_tns -min -digits 1}
tee -file $reports/paths.rpt -quiet {report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $reports/hold_paths.rpt -quiet {report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1}
tee -file $reports/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $reports/area.rpt -quiet {report_design_area}
tee -file $reports/area.rpt -quiet -append {report_cell_usage}
