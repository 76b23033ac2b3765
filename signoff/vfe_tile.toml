# Agena-VFE tile: implementation

include = "signoff/vfe_tile.limits.toml"
design = "designs/vfe_tile.json"

[files]
synth = "build/synth/vfe_tile/vfe_tile.v"
def = "build/vfe_tile/final/vfe_tile.def"
gds = "build/vfe_tile/final/vfe_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_tile_shift.sdc"]

# The tile's own port budgets, derived from the top's register-to-register paths in the
# specification's floorplan section.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become their scan twins after the floorplan and are stitched by place after the first global placement"
