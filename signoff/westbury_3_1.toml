include = "signoff/westbury_3_1.limits.toml"
design = "build/westbury_3_1/design.json"

[files]
synth = "build/westbury_3_1/synth/synth.v"
def = "build/westbury_3_1/final/final.def"
gds = "build/westbury_3_1/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/westbury_3_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/westbury_3_0.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "westbury_tile"
lef = "build/westbury_tile_3_1/views/westbury_tile.lef"
gds = "build/westbury_tile_3_1/final/final.gds"
lib = { slow = "build/westbury_tile_3_1/views/westbury_tile_slow.lib", typical = "build/westbury_tile_3_1/views/westbury_tile_typical.lib", fast = "build/westbury_tile_3_1/views/westbury_tile_fast.lib" }
report = "build/signoff/westbury_tile_3_1/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.ack_flag"]
reason = "the register port's request and acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_addr", "u_regs.cfg_write", "u_regs.cfg_wdata"]
to = ["u_regs.control_feed", "u_regs.groups", "u_regs.killed_pixels", "u_regs.read_data"]
reason = "the access fields are held from the request until the acknowledge, and the clk side uses them only once the synchronized request has risen"

# This release's acknowledge synchronizer has no reset, so the reason below fails after a cfg_rst_n pulse during an
# access: the cut access's acknowledge can stay in the synchronizer, and reg_rdata then loads on it as the answer to
# the next request (doc/release.rst, Known faults of releases 1.0 to 3.2). Release 3.2.1 mends it.
[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "read data is held while the acknowledge crosses, and reg_rdata loads only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "setup_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "quad_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "attr_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rst_n"
input_pct = [0, 40]

[[timing.port]]
name = "cfg_rst_n"
input_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

# Release 3.1 keeps the ports, pins and outline of release 3.0's routed top
[frozen]
start = "build/westbury_3_0/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 adds spare cells to release 3.0: an integrator keeps its footprint and pin places"
