# Agena-VFE tile, 1,200 MHz grade: implementation

include = "signoff/vfe_tile_1200.limits.toml"
design = "designs/vfe_tile_1200.json"

[files]
synth = "build/grade_1200/synth/vfe_tile/vfe_tile.v"
def = "build/grade_1200/vfe_tile/final/vfe_tile.def"
gds = "build/grade_1200/vfe_tile/final/vfe_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfe_tile_func.sdc"]
vars = { VFE_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/vfe_tile_shift.sdc"]
vars = { VFE_GRADE = "1200" }

# The tile's own port budgets at 1,200 MHz, derived in the specification's tile port budgets from
# the grade's routed tops: the maximum delays of 1,125 MHz, minimum delays from what both grades'
# tops deliver at FF.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.065, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ref_data*"
modes = ["func"]
input_ns = [0.055, 0.650]

[[timing.port]]
name = "ref_valid"
modes = ["func"]
input_ns = [0.055, 0.650]

[[timing.port]]
name = "corner_threshold*"
modes = ["func"]
input_ns = [0.055, 0.650]

[[timing.port]]
name = "match_clear"
modes = ["func"]
input_ns = [0.030, 0.650]

[[timing.port]]
name = "ref_index*"
modes = ["func"]
input_ns = [0.030, 0.650]

[[timing.port]]
name = "apron_pixels*"
modes = ["func"]
input_ns = [0.010, 0.650]

[[timing.port]]
name = "col_pixels*"
modes = ["func"]
input_ns = [0.005, 0.650]

[[timing.port]]
name = "col_row_start"
modes = ["func"]
input_ns = [0.005, 0.650]

[[timing.port]]
name = "desc_start"
modes = ["func"]
input_ns = [0.005, 0.650]

[[timing.port]]
name = "query_load"
modes = ["func"]
input_ns = [0.005, 0.650]

[[timing.port]]
name = "col_valid"
modes = ["func"]
input_ns = [0.000, 0.650]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.000, 0.650]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.000, 0.650]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.000, 0.650]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.000, 0.650]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.065, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ref_data*"
modes = ["shift"]
input_ns = [0.055, 3.5]

[[timing.port]]
name = "ref_valid"
modes = ["shift"]
input_ns = [0.055, 3.5]

[[timing.port]]
name = "corner_threshold*"
modes = ["shift"]
input_ns = [0.055, 3.5]

[[timing.port]]
name = "match_clear"
modes = ["shift"]
input_ns = [0.030, 3.5]

[[timing.port]]
name = "ref_index*"
modes = ["shift"]
input_ns = [0.030, 3.5]

[[timing.port]]
name = "apron_pixels*"
modes = ["shift"]
input_ns = [0.010, 3.5]

[[timing.port]]
name = "col_pixels*"
modes = ["shift"]
input_ns = [0.005, 3.5]

[[timing.port]]
name = "col_row_start"
modes = ["shift"]
input_ns = [0.005, 3.5]

[[timing.port]]
name = "desc_start"
modes = ["shift"]
input_ns = [0.005, 3.5]

[[timing.port]]
name = "query_load"
modes = ["shift"]
input_ns = [0.005, 3.5]

[[timing.port]]
name = "col_valid"
modes = ["shift"]
input_ns = [0.000, 3.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.000, 3.5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.000, 3.5]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.000, 3.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.000, 3.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become their scan twins after the floorplan and are stitched by place after the first global placement"
