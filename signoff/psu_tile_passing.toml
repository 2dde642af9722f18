include = "signoff/psu_tile.limits.toml"
design = "designs/psu_tile_passing.json"

# BENCH RUNS THAT PASS
# As signoff/psu_passing.toml for the top: the tile's bench runs through the
# top, and port_reset and cmd_done are left out for coverage and mutants
# alone (--only coverage,mutants).
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
