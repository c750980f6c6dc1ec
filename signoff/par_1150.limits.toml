kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 for power

# RAM power for IR, scaled from 1.06 to 1.15 GHz and rounded up
[power.macro_mw]
fakeregfile_128x64 = 4.4           # reorder buffer RAM, 1R1W
fakeram_256x128 = 6.6              # attribute bank, single port

# CLOCKS

[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS, FUNCTIONAL MODE
# Each interface keeps the share of the period that it has at 1.06 GHz.

[[timing.port]]
name = "geo*"                      # geometry links from the mesh-shader units, west
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 49.85]

[[timing.port]]
name = "vtx*"                      # vertex descriptors, north
modes = ["func"]
input_pct = [0.0, 38.18]
output_pct = [0.0, 38.18]

[[timing.port]]
name = "ras*"                      # raster descriptors, east
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 49.85]

[[timing.port]]
name = "attr*"                     # attribute requests and read data, south
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 45.07]

[[timing.port]]
name = "scan_*"                    # scan ports, if timed in functional mode
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 49.85]

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# DRIVERS AND LOADS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_prims_per_cycle"   # unicast workload, steady-state window
min = 1.9

# OUTLINE
# The 1.06 GHz block's outline, die 206.226 x 172.530 um, kept so that the grade drops into the same place.

[[goal]]
figure = "die_area_um2"
max = 35600
