# Ormer-PCE sector partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.7407

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

# Outline frozen with the RTL: 126.684 x 190.08 um at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 24081
