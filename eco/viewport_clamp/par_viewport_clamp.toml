include = "signoff/par.limits.toml"
design = "$clamp/design.json"

[vars]
base = "build/par"
clamp = "build/viewport_clamp"

[files]
synth = "$clamp/synth/par.v"
odb = "$clamp/final/par.odb"
gds = "$clamp/final/par.gds"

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
# The changed copy's benches, as signoff/par.toml runs the committed ones.

[[extra_bench]]
top = "par_tb"
files = ["$clamp/source/tb/par_tb_port_check.sv", "$clamp/source/tb/par_tb.sv", "$clamp/source/tb/par_tb_gate_check.sv"]
plusargs = ["+test=workload", "+test=credits +seed=5"]

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/viewport_clamp/par.lef"
built = "$clamp/views/par.lef"

[[rebuilt]]
committed = "views/viewport_clamp/par.pins"
built = "$clamp/views/par.pins"

[[rebuilt]]
committed = "views/viewport_clamp/*.lib"
built = "$clamp/views/*.lib"

[[rebuilt]]
committed = "views/viewport_clamp/*.sdc"
built = "$clamp/views/*.sdc"

[[rebuilt]]
committed = "views/viewport_clamp/par.spares"
built = "$clamp/views/par.spares"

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

# FROZEN
# The change is made in metal alone on release 1.1's final database. The spares that it uses keep
# their masters and places, so base_layers holds them with no exception. Its wiring stays on M1 to M5,
# so V5 and every layer above keep 1.1's masks.
[frozen]
start = "$base/final/par.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# OUTLINE
# Release 1.1's outline, which the change keeps.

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
# As in release 1.1, the block keeps 5 ps of hold at every corner and in both modes.

[[goal]]
figure = "hold_slack_ns"
min = 0.005
