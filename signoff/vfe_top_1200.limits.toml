# Agena-VFE top, 1,200 MHz grade: the specification's limits

kind = "block"
kit = "asap7"

# planned top is about 17,000 cells besides the tiles; this is a ceiling of twice that
cells = 34000

# top share of the 2.4% static drop allowed at measured peak power (3% at 1.25 times peak)
[limits]
ir_drop_pct = 1.8

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak power: matching on random descriptors, busy phase only; SRAMs at their stated power
# scaled from 1,125 to 1,200 MHz
[power]
workload = "test=match_peak"
from_ns = "match_busy_start_ns"
to_ns = "match_busy_end_ns"
macro_mw = { fakeram7_256x256 = 5.34, fakeram_256x64 = 1.6, fakeregfile_128x64 = 1.6 }

# core clock of the 1,200 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# register port clock, 200 MHz, asynchronous
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# pixel stream, ISP neighbour
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# result stream to the processor
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# register port, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# any other port in functional mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# 8 pixels per cycle in corner configuration
[[goal]]
figure = "bench_corner_pixels_per_cycle"
min = 8.0

# one reference per cycle against every query in matching
[[goal]]
figure = "bench_match_references_per_cycle"
min = 1.0

# outline of the 1,125 MHz top, kept so that the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 124000
