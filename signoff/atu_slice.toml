# atu_slice, hardened once and placed four times under whelk_atu
include = "signoff/atu_slice.limits.toml"
design = "designs/atu_slice.json"

[files]
synth = "build/atu_slice/1_synth.v"
def = "build/atu_slice/final.def"
gds = "build/atu_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/atu_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets, the top's header and register budgets carried to the slice pins
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [-0.010, 0.760]
output_ns = [0.0, 0.760]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [-0.010, 0.800]
output_ns = [0.0, 0.800]

# Registered ports, with the minimum delays of the constraints
[[timing.port]]
name = ["dir_*"]
modes = ["func"]
input_ns = [0.045, 0.861]
output_ns = [0.010, 0.861]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.010, 0.861]
output_ns = [-0.030, 0.861]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.035, 0.861]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.861]
output_ns = [0.0, 0.861]

# Shift, with the minimum delays of the functional mode
[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["shift"]
input_ns = [-0.010, 4.500]
output_ns = [0.0, 4.500]

[[timing.port]]
name = ["dir_*"]
modes = ["shift"]
input_ns = [0.045, 4.500]
output_ns = [0.010, 4.500]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.010, 4.500]
output_ns = [-0.030, 4.500]

[[timing.port]]
name = ["core_rst_n"]
modes = ["shift"]
input_ns = [0.035, 4.500]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]

# The top drives the clock pin from its own tree, whose buffers are larger
[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ing_*", "egr_*", "dir_*", "cfg_*", "core_rst_n", "scan_*", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Release 1.6 spends less power than release 1.5 (23.53 mW on this workload)
[[goal]]
figure = "power_mw"
max = 23.53

# macros
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow; test_mode only opens the clock gates and bypasses the reset synchronizers for scan, and the scan shift simulation covers it"

# Spare cells (flow/common/spares.tcl): inputs tied to their cluster's tie
# cells, outputs open. The structure check judges nets, and an open output has
# none, so it finds no constant output on a spare; an [[allow]] naming them
# fails as a name that matches no finding (tried on the release 1.4 slice), so
# none is listed.
