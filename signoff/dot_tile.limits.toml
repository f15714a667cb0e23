# Auxerre-DOT tile: the specification's limits
kind = "block"
kit = "asap7"

# planned tile cells (estimate 24,000)
cells = 48000

# functional clock: 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# static drop: 3% per rail, 1% of it in the tile
[limits]
ir_drop_pct = 1.0

# signals and supplies up to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 58% utilization of the tile core
[[goal]]
figure = "die_area_um2"
max = 6700
