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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/psu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psu.shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The scan pins carry no function while scan_en is 0, but they are still
# timed. Each keeps the budget of the interface beside it: the pclk chain
# that of APB, the clk chains that of the seed port.
[[timing.port]]
name = ["scan_in[11]", "scan_out[11]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after placement"
