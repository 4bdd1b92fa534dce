include = ["signoff/prach_top.limits.toml", "signoff/prach_top.bumps.toml", "signoff/prach_top_eco1.frozen.toml"]
name = "prach_top_eco1"
design = "build/eco1/src/design.json"

[vars]
tile = "build/prach_tile"
tile_report = "build/signoff/prach_tile/report.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/detail_route.def"
gds = "build/eco1/prach_top.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/prach_top_shift.sdc"]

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
reason = "outside pins, asserted asynchronously and released through two-stage reset synchronizers in each domain that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray*", "u_rx_fifo.read_gray*", "u_tx_fifo.write_gray*", "u_tx_fifo.read_gray*"]
reason = "Gray-coded pointers of the two ring FIFOs, each read through a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_word*", "u_tx_fifo.g_word*"]
reason = "FIFO words, selected by the read pointer only after the write pointer that covers them has passed the synchronizer"

# BUMP PLAN
[[rebuilt]]
committed = "signoff/prach_top.bumps.toml"
built = "build/prach_top/bumps.toml"

# FROZEN LAYOUT OF THE START
# The ECO starts from the top as the flow builds it on the current tile, which make signoff builds first
# (release 1.2's tile since that release; release 1.1 started from the top on release 1.0's tile). The
# top's RTL and scripts are those of release 1.0. Pins, their order, the
# outline, every start cell's place and the clock tree stay as they are, but for the cells that the
# included [frozen] table lists by cause. The committed table must equal the one of this layout.
[[rebuilt]]
committed = "signoff/prach_top_eco1.frozen.toml"
built = "build/eco1/frozen.toml"

# MUTANTS OF THE CHANGE
# Every module but the search and its preamble store is the one of release 1.0, whose mutants prach_top's
# own run draws. The units beside the search are kept here, so that this run draws in the search, its
# store and the detector and top modules that hold them. A kept module's submodules are kept with it.
[[mutants.keep]]
module = "prach_async_fifo"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_config"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_report_queue"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_reset_sync"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_ring_rx"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_ring_tx"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_root_gen"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_root_params"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_scheduler"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_tile"
reason = "unchanged by the ECO; drawn by the tile's own run, prach_tile"

[[mutants.keep]]
module = "prach_top_ring_node"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_top_ring_return"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_top_ring_send"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

[[mutants.keep]]
module = "prach_window_gen"
reason = "unchanged by the ECO; drawn by the run of release 1.0"

# TARGETS OF THE ECO
# Twice the estimate from the synthesis of the patched copy: 2,199 gates and 694 registers that the routed
# top lacks (eco_list of that synthesis). No start cell may move but for one register, whose data pin the
# change may need to move with its cone.
[[goal]]
figure = "cells_added"
max = 5786

[[goal]]
figure = "cells_moved"
max = 2
