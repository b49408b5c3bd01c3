include = "signoff/westbury_tile_3_1.limits.toml"
design = "build/westbury_tile_3_1/design.json"

[files]
synth = "build/westbury_tile_3_1/synth/synth.v"
def = "build/westbury_tile_3_1/final/final.def"
gds = "build/westbury_tile_3_1/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/westbury_tile_3_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/westbury_tile_3_0.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# chain inputs: the neighbour's clock may lead by 40 ps (5% of 800 ps), so the minimum
# input delay is negative and hold is repaired inside the tile; the capturing tile keeps half the period
[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_pct = [-5, 50]

[[timing.port]]
name = "chain_in_*"
modes = ["shift"]
input_ns = [-0.04, 3.0]

[[timing.port]]
name = "chain_out_*"
output_pct = [0, 75]
load_ff = 4

[[timing.port]]
name = "result_*"
output_pct = [0, 70]

[[timing.port]]
name = "tile_index*"
input_pct = [0, 50]

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

# Release 3.1 keeps the outline and pins of release 3.0's routed tile
[frozen]
start = "build/westbury_tile_3_0/final/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 3.1 adds spare cells to release 3.0: the tile's footprint and pins stay where the top wires them"
