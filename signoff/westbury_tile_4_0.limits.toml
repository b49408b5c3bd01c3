kind = "block"
kit = "asap7"
cells = 56000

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5

[[goal]]
figure = "die_area_um2"
max = 5180

[[goal]]
figure = "power_mw"
max = 10.0

[[goal]]
figure = "workload_energy_nj"
max = 38.6
