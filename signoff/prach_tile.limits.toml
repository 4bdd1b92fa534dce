kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 21600

[[goal]]
figure = "tile_aspect_ratio"
value = "die_width_um / die_height_um"
max = 1.25
