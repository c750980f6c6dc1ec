include = "signoff/par_1150.limits.toml"
design = "$grade/design.json"

[vars]
grade = "build/par_1150"

[files]
synth = "$grade/synth/par.v"
odb = "$grade/final/par.odb"
gds = "$grade/final/par.gds"

[[mode]]
name = "func"
sdc = ["par_1150/constraints/par_func.sdc"]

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
# The clock gate check runs as a second bench, as in signoff/par.toml.

[[extra_bench]]
top = "par_tb"
files = ["build/bench/tb/par_tb_port_check.sv", "build/bench/tb/par_tb.sv", "build/bench/tb/par_tb_gate_check.sv"]
plusargs = ["+test=workload", "+test=credits +seed=5"]

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/par_1150/par.lef"
built = "$grade/views/par.lef"

[[rebuilt]]
committed = "views/par_1150/par.pins"
built = "$grade/views/par.pins"

[[rebuilt]]
committed = "views/par_1150/*.lib"
built = "$grade/views/*.lib"

[[rebuilt]]
committed = "views/par_1150/*.sdc"
built = "$grade/views/*.sdc"

[[rebuilt]]
committed = "views/par_1150/par.spares"
built = "$grade/views/par.spares"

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
# Release 1.0's outline, in which the grade takes the same place in the chip.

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
# As in releases 1.1 and 1.2, 5 ps of hold at every corner and in both modes.

[[goal]]
figure = "hold_slack_ns"
min = 0.005
