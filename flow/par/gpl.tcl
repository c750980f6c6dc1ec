source flow/lib/flow.tcl
source flow/par/setup.tcl
set out [stage_dir gpl]

load_stage pdn
read_constraints func
set_kit_routing
set_kit_dont_use
apply_kit_padding

# PORT BUFFERS
# Synthesis already drives every bus output bit through a buffer, so only the inputs and the outputs
# that an inverter drives get one here.
buffer_ports -inputs
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name output_buffer
      incr buffered
    }
  }
}
puts "port buffers: $buffered outputs buffered here"

source flow/par/spares.tcl

# GLOBAL PLACEMENT
set options [list -density $place(density)]
if {$place(timing_driven)} {
  lappend options -timing_driven
}
if {$place(routability_driven)} {
  lappend options -routability_driven
}
global_placement {*}$options

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

global_connect

save_stage gpl
