# Agena-VFE top: implementation

include = ["signoff/vfe_top.limits.toml", "signoff/vfe_top_sources.toml"]
design = "designs/vfe_top.json"

[files]
synth = "build/vfe_top/vfe_top_synth.v"
def = "build/vfe_top/final/vfe_top.def"
gds = "build/vfe_top/final/vfe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfe_top_func.sdc"]
vars = { VFE_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/vfe_top_shift.sdc"]
vars = { VFE_GRADE = "1125" }

# hardened tile, from its own sign-off run
[[macro]]
name = "vfe_tile"
lef = "build/vfe_tile/final/vfe_tile.lef"
gds = "build/vfe_tile/final/vfe_tile.gds"
report = "build/vfe_tile/final/report.json"
lib = { slow = "build/vfe_tile/final/vfe_tile_SS.lib", typical = "build/vfe_tile/final/vfe_tile_TT.lib", fast = "build/vfe_tile/final/vfe_tile_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are outside pins, each synchronized by two flip-flops into its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the core reset straight from its pin, timed as an input of the mode"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
modes = ["shift"]
reason = "test mode takes the register port's reset straight from its pin, also into the core-side registers of the bridge, timed on reg_clk and bounded to one shift period into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.core_ack"]
reason = "the bridge's four-phase handshake crosses through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "the interrupt is a level that the register port's domain takes through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.sync_out"]
reason = "the synchronized core reset is carried into the register port's domain by a reset synchronizer of its own, so that requests are held while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.host_write", "u_reg_bridge.host_addr", "u_reg_bridge.host_wdata", "u_reg_bridge.core_rdata"]
reason = "address, data and read data are held from before the request until after the acknowledge, and taken by the enable that the synchronized request or acknowledge gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become their scan twins after the floorplan and are stitched by place after the first global placement"
