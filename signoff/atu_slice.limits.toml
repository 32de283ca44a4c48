# WHELK-ATU slice partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the planned 21,000 cells
cells = 42000

[limits]
# the slice's share of the 2% static drop; the top has 1.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 52% utilization with 18 windows,
# 118.044 x 113.67 um (13,418 um2)
[[goal]]
figure = "die_area_um2"
max = 13420
