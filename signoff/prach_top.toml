include = ["signoff/prach_top.limits.toml", "signoff/prach_top.bumps.toml"]
design = "design.json"

[vars]
tile = "build/prach_tile"
tile_report = "build/signoff/prach_tile/report.json"
# The SDC reads core_period; -D core_period=941 times the 1.0625 GHz grade.
core_period = "842"

[files]
synth = "build/prach_top/synth.v"
def = "build/prach_top/detail_route.def"
gds = "build/prach_top/prach_top.gds"

# HARDENED TILE
[[macro]]
name = "prach_tile"
lef = "$tile/prach_tile.lef"
gds = "$tile/prach_tile.gds"
lib = { slow = "$tile/prach_tile_slow.lib", typical = "$tile/prach_tile_typical.lib", fast = "$tile/prach_tile_fast.lib" }
# The tile's whole run gives each copy its power and the levels check its verdict.
report = "$tile_report"

# MEMORIES INSIDE THE TILE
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
sdc = ["constraints/prach_top_func.sdc"]
vars = { core_period = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_top_shift.sdc"]
vars = { core_period = "$core_period" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins: rst_n clears the first stage of the core's synchronizer on clk, and through an AND both pins clear the first stages of the ring FIFOs' synchronizers on clk and ring_clk. The second stage takes the clear on the next edge of its clock and the release on the second, so every register behind a synchronizer sees its reset change on a clock edge. Two port synchronizers, rst_n on clk and the AND on ring_clk, clear both stages at once and only gate rpt_valid and ring_out_valid low, whose registers are low again by the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray*", "u_rx_fifo.read_gray*", "u_tx_fifo.write_gray*", "u_tx_fifo.read_gray*"]
reason = "Gray-coded pointers of the two ring FIFOs, each read through a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_word*", "u_tx_fifo.g_word*"]
reason = "FIFO words, selected by the read pointer only after the write pointer that covers them has passed the synchronizer"

# BUMP PLAN
# The supply's feed points come from the floorplan; the committed copy must equal the one
# that the floorplan of this layout wrote.
[[rebuilt]]
committed = "signoff/prach_top.bumps.toml"
built = "build/prach_top/bumps.toml"

# GOALS OF RELEASE 2.0
# The grade's clock, released at 842 ps since 800 ps was missed at the report port (signoff/pending),
# hold kept at release 1.3's margin, and no more energy per cycle than release 1.3 (257.35 mW at
# 941 ps, run top-22, is 287.6 mW at 842 ps and 302.7 mW at 800 ps).
[[goal]]
figure = "period_ns"
max = 0.842

[[goal]]
figure = "hold_slack_ns"
min = 0.0065

[[goal]]
figure = "power_mw"
max = 287.6
