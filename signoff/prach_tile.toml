include = "signoff/prach_tile.limits.toml"
design = "designs/prach_tile.json"

[vars]
build = "build/prach_tile"
# The SDC reads core_period; -D core_period=941 times the 1.0625 GHz grade.
core_period = "800"

[files]
synth = "$build/1_synth.v"
def = "$build/5_2_route.def"
gds = "$build/prach_tile.gds"

# PORT BUDGETS
# Bus and scan ports run from the east output register of one tile to the west input register of the next.
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [-0.060, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.060, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prach_tile_func.sdc"]
vars = { core_period = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_tile_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement; the RTL ties east_scan_out low"

# TILE ALONE
# Ring frames, resets and a job start at the tile's own ports, which the top's bench cannot reach
# in every tile: a byte without a frame start, a reset in the cycle of a root start, and the ring
# byte registers in reset. Sign-off counts it for mutants and coverage outside the release bars.
[[extra_bench]]
top = "prach_tile_tb"
files = ["tb/prach_tile_tb.sv"]
plusargs = ["+test=tile"]

# GOALS OF RELEASE 2.0
# The 1.25 GHz grade: an 800 ps clock, and hold kept at release 1.3's margin. The tile's logic power
# is reported beside release 1.3's scaled to 800 ps (5.145 mW, run tile-20, is 6.052 mW); the block's
# power per cycle is the top's goal.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "hold_slack_ns"
min = 0.0065
