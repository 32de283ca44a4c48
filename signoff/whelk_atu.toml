# whelk_atu, the top with four copies of atu_slice
include = "signoff/whelk_atu.limits.toml"
design = "designs/whelk_atu.json"
patience = 3

[files]
synth = "build/whelk_atu/1_synth.v"
def = "build/whelk_atu/final.def"
gds = "build/whelk_atu/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/whelk_atu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/whelk_atu.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# In shift the axi_clk port carries a scan clock of its own, with scan_clk's
# waveform, so that the pin skew window can lie between the two.
[[timing.clock]]
name = ["scan_axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan ports in func mode, where scan_en holds the chains off but the last
# flop of each chain still drives its scan_out
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Release 1.6 spends less power than release 1.5 (117.08 mW on this workload)
[[goal]]
figure = "power_mw"
max = 117.08

# macros
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "atu_slice"
lef = "build/atu_slice/views/atu_slice.lef"
gds = "build/atu_slice/final.gds"
report = "build/so_slice/report.json"
lib = { slow = "build/atu_slice/views/atu_slice_SS.lib", typical = "build/atu_slice/views/atu_slice_TT.lib", fast = "build/atu_slice/views/atu_slice_FF.lib" }

# The register port ignores the byte address within a word.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]"]
reason = "registers are 32 bits wide, so address bits 1 and 0 select nothing"

# resets
# The slices take the synchronized core reset as a synchronous input and
# register it on core_clk; the slice's own run judges what lies behind the pin.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice0.core_rst_n", "u_slice1.core_rst_n", "u_slice2.core_rst_n", "u_slice3.core_rst_n"]
modes = ["func"]
reason = "output of u_core_reset_sync, synchronous to core_clk; each slice registers it in its first flop"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by reset_sync in its own domain"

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
