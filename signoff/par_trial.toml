include = "signoff/par.limits.toml"
design = "design.json"

[vars]
base = "build/par"
trial = "build/eco_trial"
final = "build/eco_trial/final"

[files]
synth = "$trial/synth/par.v"
odb = "$final/par.odb"
gds = "$final/par.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 32 chains after global placement"

# FROZEN
# The spares that the change uses keep their masters and places, so base_layers holds them without an
# exception, and sign-off fails an exception that matches no change.
[frozen]
start = "$base/final/par.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
