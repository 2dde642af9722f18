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


# MODES
[[mode]]
name = "func"
sdc = ["constraints/psu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psu_tile.shift.sdc"]

# CHAIN PORTS
# The tile's share of each hop between tiles. Inputs may change 50 ps ahead
# of the mean clock arrival and settle 220 ps after it, and outputs must
# settle 498 ps before the next edge, so that a tile launches within
# 667 - 21 - 498 = 148 ps of its mean clock arrival.
[[timing.port]]
name = ["fwd_in_*", "res_in_*", "scan_in*", "scan_en_in"]
modes = ["func"]
input_ns = [-0.050, 0.220]

[[timing.port]]
name = ["fwd_out_*", "res_out_*", "scan_out*", "scan_en_out"]
modes = ["func"]
output_ns = [0.0, 0.498]

[[timing.port]]
name = ["fwd_in_*", "res_in_*", "scan_in*", "scan_en_in"]
modes = ["shift"]
input_ns = [-0.050, 4.0]

[[timing.port]]
name = ["fwd_out_*", "res_out_*", "scan_out*", "scan_en_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after placement"

# SUPPLY FEEDS
# The top's M8 straps cross the tile 12.096 um apart for each net, VDD and
# VSS half a pitch apart, and drop onto every M5 strap through via stacks. The tile is
# fed only at those landing points, so that the drop along its straps counts.
[power]
sources.VDD = [
    ["M5", 2.676, 3.000], ["M5", 7.860, 3.000], ["M5", 13.044, 3.000], ["M5", 18.228, 3.000], ["M5", 23.412, 3.000], ["M5", 28.596, 3.000], ["M5", 33.780, 3.000],
    ["M5", 2.676, 15.096], ["M5", 7.860, 15.096], ["M5", 13.044, 15.096], ["M5", 18.228, 15.096], ["M5", 23.412, 15.096], ["M5", 28.596, 15.096], ["M5", 33.780, 15.096],
    ["M5", 2.676, 27.192], ["M5", 7.860, 27.192], ["M5", 13.044, 27.192], ["M5", 18.228, 27.192], ["M5", 23.412, 27.192], ["M5", 28.596, 27.192], ["M5", 33.780, 27.192],
    ["M5", 2.676, 39.288], ["M5", 7.860, 39.288], ["M5", 13.044, 39.288], ["M5", 18.228, 39.288], ["M5", 23.412, 39.288], ["M5", 28.596, 39.288], ["M5", 33.780, 39.288],
    ["M5", 2.676, 51.384], ["M5", 7.860, 51.384], ["M5", 13.044, 51.384], ["M5", 18.228, 51.384], ["M5", 23.412, 51.384], ["M5", 28.596, 51.384], ["M5", 33.780, 51.384],
]
sources.VSS = [
    ["M5", 2.100, 9.048], ["M5", 7.284, 9.048], ["M5", 12.468, 9.048], ["M5", 17.652, 9.048], ["M5", 22.836, 9.048], ["M5", 28.020, 9.048], ["M5", 33.204, 9.048],
    ["M5", 2.100, 21.144], ["M5", 7.284, 21.144], ["M5", 12.468, 21.144], ["M5", 17.652, 21.144], ["M5", 22.836, 21.144], ["M5", 28.020, 21.144], ["M5", 33.204, 21.144],
    ["M5", 2.100, 33.240], ["M5", 7.284, 33.240], ["M5", 12.468, 33.240], ["M5", 17.652, 33.240], ["M5", 22.836, 33.240], ["M5", 28.020, 33.240], ["M5", 33.204, 33.240],
    ["M5", 2.100, 45.336], ["M5", 7.284, 45.336], ["M5", 12.468, 45.336], ["M5", 17.652, 45.336], ["M5", 22.836, 45.336], ["M5", 28.020, 45.336], ["M5", 33.204, 45.336],
]

# SPEED GRADE
# Release 3.0 runs the core clock at 667 ps (1.5 GHz). The limits keep
# 709 ps as the longest period allowed; this goal holds the level to 3.0's.
[[goal]]
figure = "period_ns"
max = 0.667
