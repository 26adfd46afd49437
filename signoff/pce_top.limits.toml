# Ormer-PCE top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned size: twice the specification's corrected size of the top (85,301)
cells = 170000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.7407

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 5.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

# Port budgets
[[timing.port]]
name = ["qry_*", "res_*", "ref_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["p*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput with azimuths evenly spread (the workload run)
[[goal]]
figure = "bench_queries_per_kcycle"
min = 900

# Outline frozen with the RTL: 1,183.356 x 255.420 um
[[goal]]
figure = "die_area_um2"
max = 302254
