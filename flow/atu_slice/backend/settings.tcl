# atu_slice settings from the clock tree on

# Clock tree
# A BUFx12-class tree on M5 wires. The platform's clock wire estimate
# (51 ohm/um) is close to M3, and it makes the builder stack buffers.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set macro_clock_pin clk

# Timing repair
# Hold keeps 10 ps in hand, because flat timing of the top has read hold
# inside a block a few ps worse than the block alone.
set setup_margin 5
set hold_margin 10

# The test nets (test_mode, scan_en) are repaired apart after the tree, and
# again on the global routes (flow/common/corners.tcl).
set test_net_repair 1

# Global route
# M2 gives up most, since it also carries the pin access beside the rails.
# With these the congestion map has no gcell over capacity, and its tightest
# spot is at about 91%.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# Fill
# Each flavor needs fill of its own implant beside it.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Threshold recovery
# Cells with this much setup slack over the floor, in ps, go to RVT tier by
# tier, the most slack first, so that each tier's take-backs stay few. Below
# 15 ps the take-backs outnumber the swaps (on release 1.5's routed slice a
# tier of 8 ps swapped 213 cells and took 214 back).
set vt_recovery_tiers {60 30 15}
# Flat timing reads the header inputs up to 20 ps later than the slice's own
# timing (see flow/whelk_atu/backend/settings.tcl); on release 1.6's first
# base ing1_valid into slice 1's input gate read -3.8 ps there.
set vt_header_ports {ing_valid ing_hdr* ing_sideband* egr_ready}
set vt_header_extra 20
