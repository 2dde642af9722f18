kind = "block"
kit = "asap7"
cells = 60000                          # ceiling, twice the planned 30,000 cells of the top level

[limits]
ir_drop_pct = 2.5                      # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# TEXEL INPUT
[[timing.port]]
name = ["tex_data*", "tex_tag*", "tex_valid"]
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = ["tex_ready"]
modes = ["func"]
output_ns = [0.0, 0.460]

# SEED OUTPUT
[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 2.0
max = 4.0

[[goal]]
figure = "lane_cycles_per_block"       # 3,072 patterns over 16 tiles
value = "bench_block_cycles * bench_lanes"
max = 192.0

# OUTLINE
# 62% starting utilization of the frozen netlist: 16 tile outlines of
# 1,959.55 um2, three SRAMs of 16.72 x 84 um and 7,510 um2 of top cells at
# the first placement, 43,076 um2 in all, over 0.62.
[[goal]]
figure = "die_area_um2"
max = 69500.0
