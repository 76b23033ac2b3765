# Agena-VFE tile, 1,200 MHz grade: the specification's limits

kind = "block"
kit = "asap7"

# planned tile is about 26,000 cells; this is a ceiling of twice that
cells = 52000

# tile share of the 2.4% static drop allowed at measured peak power (3% at 1.25 times peak),
# larger than at 1,125 MHz because the tile's outline and strap layers stay fixed
[limits]
ir_drop_pct = 0.6

# tile routes and straps on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# peak power: matching on random descriptors, busy phase only
[power]
workload = "test=match_peak"
from_ns = "match_busy_start_ns"
to_ns = "match_busy_end_ns"

# core clock of the 1,200 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline of the 1,125 MHz tile, kept so that the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 4840
