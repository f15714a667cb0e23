# Auxerre-DOT top level: the specification's limits
kind = "block"
kit = "asap7"

# planned top-level cells, tiles excluded (estimate 16,000)
cells = 32000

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

# west stream: the gather engine abuts the west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# south stream: the top MLP sits across the spine
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# reset, scan and clock ports in functional mode: half a period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift: 40% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# static drop: 3% per rail, 2% of it at the top
[limits]
ir_drop_pct = 2.0

# signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 4.0

# a 27-vector sample every three 128-cycle blocks, drain overlapped
[[goal]]
figure = "bench_sample_interval_cycles"
max = 400

# outline at RTL freeze: 46% of the core less tiles, channels and SRAMs
[[goal]]
figure = "die_area_um2"
max = 80200
