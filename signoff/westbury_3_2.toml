include = "signoff/westbury_3_2.limits.toml"
design = "build/westbury_3_2/design.json"

[files]
synth = "build/westbury_3_2/synth/synth.v"
def = "build/westbury_3_2/final/final.def"
gds = "build/westbury_3_2/final/final.gds"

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
reason = "the register port's request and acknowledge each cross through a two-flop synchronizer; cfg_rst_n clears the acknowledge's two stages, and rst_n leaves the request's alone so that a request held through it is made afterwards"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_addr", "u_regs.cfg_write", "u_regs.cfg_wdata"]
to = ["u_regs.control_feed", "u_regs.groups", "u_regs.killed_pixels", "u_regs.read_data"]
reason = "the access fields are held from the request until the acknowledge, and the clk side uses them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "read_data loads only at an access and is held until the next one, which waits for the acknowledge to cross back and reg_req to fall; reg_rdata loads on the synchronized acknowledge while the request that it answers is up. cfg_rst_n drops the request and clears both stages of the acknowledge synchronizer, and the clk side drops its acknowledge within four clk cycles, before the first cfg_clk edge after the reset, so no acknowledge sent before the reset answers a later request"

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

# Release 3.2.1 is laid out again, as a drop-in for release 3.2, whose ports, pins and outline are release 3.1's
[frozen]
start = "build/westbury_3_1/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2.1 replaces release 3.2, a metal-only change on release 3.1's routed top that kept its ports, pins, pin order and outline; an integrator keeps that footprint and those pin places"
