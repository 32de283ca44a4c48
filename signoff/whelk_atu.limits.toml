# WHELK-ATU top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling, twice the planned 13,000 cells of the top's own logic
cells = 26000

[limits]
# the top's share of the 2% static drop; each slice has 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# header ports, against core_clk
[[timing.port]]
name = ["ing*", "egr*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# register port, interrupt and error outputs, against axi_clk
[[timing.port]]
name = ["s_axil_*", "irq", "err_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload and unloaded latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_slots_per_port_cycle"
min = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 14
