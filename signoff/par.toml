include = "signoff/par.limits.toml"
design = "design.json"

# The placed database can stand in for a trial of the logic checks (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/par/synth/par.v"
odb = "build/par/$stage/par.odb"
gds = "build/par/final/par.gds"

[[mode]]
name = "func"
sdc = ["constraints/par_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/par_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# BENCHES
# The clock gate check reads gate outputs inside the design, so it runs as a second bench. It counts
# for coverage and mutants but not at a release, and the netlist simulations leave it out.

[[extra_bench]]
top = "par_tb"
files = ["build/bench/tb/par_tb_port_check.sv", "build/bench/tb/par_tb.sv", "build/bench/tb/par_tb_gate_check.sv"]
plusargs = ["+test=workload", "+test=credits +seed=5"]

# HAND-OFF VIEWS
# The committed text views are rebuilt by make views before the sign-off run and must equal it.

[[rebuilt]]
committed = "views/par.lef"
built = "build/par/views/par.lef"

[[rebuilt]]
committed = "views/par.pins"
built = "build/par/views/par.pins"

[[rebuilt]]
committed = "views/*.lib"
built = "build/par/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/par/views/*.sdc"

[[rebuilt]]
committed = "views/par.spares"
built = "build/par/views/par.spares"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the front end's shared reset, asynchronous at the pin, enters a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same synchroniser in shift mode; its two flops are on no scan chain"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 32 chains after global placement"

# OUTLINE
# Frozen with the RTL: 48% starting utilisation at an aspect of 1.2 on the site grid.

[[goal]]
figure = "die_width_um"
min = 206.2
max = 206.3

[[goal]]
figure = "die_height_um"
min = 172.5
max = 172.6

[[goal]]
figure = "core_area_um2"
min = 33962
max = 33964

# HOLD KEPT FOR THE CHIP
# Flat timing at the chip reads hold inside a hard block a few ps worse than the block alone, so the
# block keeps 5 ps of hold at every corner and in both modes; the timing ECO repairs to it.

[[goal]]
figure = "hold_slack_ns"
min = 0.005
