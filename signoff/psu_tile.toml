include = "signoff/psu_tile.limits.toml"
design = "designs/psu_tile.json"

# MACROS
# The SRAM sits in the top's RTL, which the bench builds around this level.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# BUILT BY THE FLOW
[files]
synth = "build/psu_tile/synth.v"
def = "build/psu_tile/final.def"
gds = "build/psu_tile/final.gds"
