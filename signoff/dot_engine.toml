# Auxerre-DOT top level
include = "signoff/dot_engine.limits.toml"
design = "design.json"
patience = 4

# The tile's final views; CI places the top against the placed tile's early
# abstract instead (-D tile_views=build/dot_tile/abstract).
[vars]
tile_views = "build/dot_tile/views"

[files]
synth = "build/dot_engine/1_synth.v"
odb = "build/dot_engine/6_final.odb"
gds = "build/dot_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dot_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dot_engine_shift.sdc"]

# input banks
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# drain buffer and output ring
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# the hardened tile
[[macro]]
name = "dot_tile"
lef = "$tile_views/dot_tile.lef"
gds = "build/dot_tile/6_final.gds"
lib = { slow = "$tile_views/dot_tile_ss.lib", typical = "$tile_views/dot_tile_tt.lib", fast = "$tile_views/dot_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

