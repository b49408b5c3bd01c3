include = "signoff/westbury.limits.toml"
design = "build/westbury_1_1/src/design.json"

[files]
synth = "build/westbury_1_1/synth/synth.v"
def = "build/westbury_1_1/final/final.def"
gds = "build/westbury_1_1/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/westbury.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/westbury.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "westbury_tile"
lef = "build/westbury_tile/views/westbury_tile.lef"
gds = "build/westbury_tile/final/final.gds"
lib = { slow = "build/westbury_tile/views/westbury_tile_slow.lib", typical = "build/westbury_tile/views/westbury_tile_typical.lib", fast = "build/westbury_tile/views/westbury_tile_fast.lib" }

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

# The revision starts from release 1.0's routed top. The ECO removes the 233 cells that only the counters' old
# next-state logic used (runs/eco_1_1.rst, expected difference), so placement excepts exactly those.
[frozen]
start = "build/westbury/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the register port's old counter logic is removed by the functional ECO; every other cell keeps its place"
except = [
    "_19362_", "_19363_", "_19364_", "_19365_", "_19366_", "_19368_",
    "_19369_", "_19370_", "_19372_", "_19373_", "_19374_", "_19376_",
    "_19378_", "_19379_", "_19380_", "_19381_", "_19382_", "_19384_",
    "_19385_", "_19386_", "_19388_", "_19389_", "_19390_", "_19392_",
    "_19393_", "_19394_", "_19396_", "_19397_", "_19398_", "_19400_",
    "_19401_", "_19402_", "_19404_", "_19405_", "_19406_", "_19408_",
    "_19409_", "_19410_", "_19412_", "_19413_", "_19414_", "_19415_",
    "_19417_", "_19418_", "_19419_", "_19421_", "_19422_", "_19423_",
    "_19425_", "_19426_", "_19427_", "_19428_", "_19429_", "_19430_",
    "_19431_", "_19433_", "_19434_", "_19435_", "_19436_", "_19437_",
    "_19439_", "_19440_", "_19441_", "_19443_", "_19444_", "_19446_",
    "_19447_", "_19448_", "_19449_", "_19450_", "_19451_", "_19452_",
    "_19453_", "_19454_", "_19456_", "_19457_", "_19458_", "_19459_",
    "_19461_", "_19462_", "_19463_", "_19464_", "_19465_", "_19467_",
    "_19468_", "_19469_", "_19470_", "_19471_", "_19472_", "_19474_",
    "_19476_", "_19477_", "_19478_", "_19479_", "_19480_", "_19482_",
    "_19484_", "_19485_", "_19486_", "_19487_", "_19488_", "_19489_",
    "_19491_", "_19493_", "_19494_", "_19495_", "_19496_", "_19498_",
    "_19499_", "_19500_", "_19501_", "_19502_", "_19503_", "_19504_",
    "_19505_", "_19506_", "_19507_", "_19508_", "_19509_", "_19510_",
    "_19511_", "_19512_", "_19513_", "_19514_", "_19515_", "_19516_",
    "_19517_", "_19518_", "_19519_", "_19520_", "_19521_", "_19522_",
    "_19523_", "_19524_", "_19525_", "_19526_", "_19527_", "_19528_",
    "_19529_", "_19530_", "_19531_", "_19532_", "_19534_", "_19535_",
    "_19536_", "_19537_", "_19538_", "_19539_", "_19540_", "_19541_",
    "_19542_", "_19543_", "_19544_", "_19545_", "_19546_", "_19547_",
    "_19548_", "_19549_", "_19550_", "_19551_", "_19552_", "_19553_",
    "_19555_", "_19556_", "_19557_", "_19558_", "_19559_", "_19560_",
    "_19561_", "_19562_", "_19563_", "_19564_", "_19565_", "_19566_",
    "_19567_", "_19568_", "_19569_", "_19570_", "_19571_", "_19573_",
    "_19574_", "_19575_", "_19576_", "_19577_", "_19578_", "_19579_",
    "_19580_", "_19581_", "_19582_", "_19583_", "_19584_", "_19586_",
    "_19587_", "_19588_", "_19589_", "_19590_", "_19591_", "_19592_",
    "_19593_", "_19594_", "_19595_", "_19596_", "_19597_", "_19598_",
    "_19599_", "_19600_", "_19601_", "_19602_", "_19603_", "_19604_",
    "_19605_", "_19606_", "_19607_", "_19608_", "_19609_", "_19610_",
    "load_slew3965", "load_slew4056", "load_slew4563", "load_slew4601", "load_slew5664", "load_slew5673",
    "load_slew5697", "load_slew5698", "load_slew5699", "load_slew5700", "rebuffer2059", "rebuffer2060",
    "rebuffer2061", "rebuffer2062", "rebuffer2308", "rebuffer2633", "rebuffer581",
]

# Goals from the expected difference: 406 cells added, 233 removed, none moved, 869 nets rerouted. Added cells
# and rerouted nets may exceed it by 5% for the timing repair's buffers and the router's neighbours.
[[goal]]
figure = "cells_added"
max = 426

[[goal]]
figure = "cells_removed"
max = 233

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 912
