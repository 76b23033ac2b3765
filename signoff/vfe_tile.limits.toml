# Agena-VFE tile: the specification's limits

kind = "block"
kit = "asap7"

# planned tile is about 26,000 cells; this is a ceiling of twice that
cells = 52000

# tile share of the 2.4% static drop allowed at measured peak power (3% at 1.25 times peak)
[limits]
ir_drop_pct = 0.5

# tile routes and straps on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# peak power: matching on random descriptors, busy phase only
[power]
workload = "test=match_peak"
from_ns = "match_busy_start_ns"
to_ns = "match_busy_end_ns"

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: the core sized for 58% starting utilisation, square
[[goal]]
figure = "die_area_um2"
max = 4840
