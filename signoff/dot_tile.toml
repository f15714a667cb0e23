# Auxerre-DOT tile
include = "signoff/dot_tile.limits.toml"
design = "designs/dot_tile.json"

[files]
synth = "build/dot_tile/1_synth.v"
odb = "build/dot_tile/6_final.odb"
gds = "build/dot_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dot_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dot_tile_shift.sdc"]

# tile-to-tile hops: half a period on each side of the channel
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
