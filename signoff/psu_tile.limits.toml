kind = "block"
kit = "asap7"
cells = 36000                          # ceiling, twice the planned 18,000 cells of one tile

[limits]
ir_drop_pct = 0.5                      # the tile's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# OUTLINE
# 68% starting utilization of the frozen netlist: 1,393 um2 of cells at the
# first placement (scan flops, taps and placement buffers) over 0.68.
[[goal]]
figure = "die_area_um2"
max = 2050.0
