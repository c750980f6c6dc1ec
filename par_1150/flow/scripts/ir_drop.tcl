source flow/lib/flow.tcl
source flow/par/setup.tcl

set out [stage_dir final]
set reports $out/reports

read_db $build/final/par.odb
read_kit_libs TT
set ::clock_tree_built 1
read_constraints func
read_spef $out/par.spef
set block [ord::get_db_block]

# RAIL RESISTANCE
# The platform leaves M8 and M9 without resistance, so they take the kit's extraction figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# Cells draw their typical-corner power at the tool's default activity. The RAMs' views state no
# useful power, so each takes the specification's figure.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 4.4e-3 }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 6.6e-3 }
  }
}
tee -file $reports/power.rpt -quiet {report_power}

# STATIC DROP
# Each rail is fed over its block pins on M9, where the chip joins the block's grid.
set voltage(VDD) 0.7
set voltage(VSS) 0.0
file delete -force $reports/ir.rpt
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage $voltage($name)
  tee -file $reports/ir.rpt -append [list analyze_power_grid -net $name -error_file $reports/ir_$name.rpt \
    -voltage_file $reports/ir_$name.csv]
}
