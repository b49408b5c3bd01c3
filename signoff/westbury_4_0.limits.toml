kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "setup_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "quad_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "attr_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 5.0

[[goal]]
figure = "bench_pixels_per_kclock"
min = 500

[[goal]]
figure = "die_area_um2"
max = 70000

[[goal]]
figure = "power_mw"
max = 130

[[goal]]
figure = "workload_energy_nj"
max = 502
