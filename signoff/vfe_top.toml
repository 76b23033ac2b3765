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

[[mode]]
name = "shift"
sdc = ["constraints/vfe_top_shift.sdc"]

# hardened tile, from its own sign-off run
[[macro]]
name = "vfe_tile"
lef = "build/vfe_tile/final/vfe_tile.lef"
gds = "build/vfe_tile/final/vfe_tile.gds"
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
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode takes both resets straight from their pins, timed as inputs of the mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.core_ack", "u_reg_bridge.core_irq", "u_reg_bridge.core_rst_n"]
reason = "the bridge's four-phase handshake, the interrupt and each domain's reset state cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.host_write", "u_reg_bridge.host_addr", "u_reg_bridge.host_wdata", "u_reg_bridge.core_rdata"]
reason = "address, data and read data are held from before the request until after the acknowledge, and taken by the enable that the synchronized request or acknowledge gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become their scan twins after the floorplan and are stitched by place after the first global placement"
