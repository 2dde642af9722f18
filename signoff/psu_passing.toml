include = "signoff/psu.limits.toml"
design = "designs/psu_passing.json"

# BENCH RUNS THAT PASS
# Release 3.0 closes the ports at the fall of their reset. Two of the bench's
# runs, port_reset and cmd_done, expect release 2.1's timing there and fail,
# and while a run fails sign-off measures neither coverage nor mutants. This
# configuration has the design of signoff/psu.toml with those two runs left
# out, and is run with --only coverage,mutants. The runs stay in design.json
# as listed misses (signoff/pending).
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
