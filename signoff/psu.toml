include = "signoff/psu.limits.toml"
design = "design.json"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "psu_tile"
lef = "build/psu_tile/views/psu_tile.lef"
gds = "build/psu_tile/final.gds"
lib = { slow = "build/psu_tile/views/psu_tile_ss.lib", typical = "build/psu_tile/views/psu_tile_tt.lib", fast = "build/psu_tile/views/psu_tile_ff.lib" }

# BUILT BY THE FLOW
[files]
synth = "build/psu/synth.v"
def = "build/psu/final.def"
gds = "build/psu/final.gds"
