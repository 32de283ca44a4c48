# whelk_atu settings from the clock tree on

# Clock tree
# BUFx12-class buffers on M5 wires, as in the slice.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set macro_clock_pin clk
set clock_ports {core_clk axi_clk}
# Delay buffers of the trims, of the tree's own flavor so that they follow
# it from corner to corner. The largest size is used because its own input
# load makes up most of each stage, and the estimate of the short wires
# between stages, 10% low with BUFx4f, then matters less.
set clock_delay_buffer BUFx12f_ASAP7_75t_L
# Each slice's registers are aimed 5 ps past the top's register mean. Its
# header inputs want it no later and its header outputs no earlier: with the
# aim at the mean a slice 2 ps early left its egress outputs 0.6 ps under
# their minimum in flat timing, with the aim 8 ps past it a slice 14 ps late
# missed setup at the top's egress ports by 7 ps. A stage of BUFx12f is 16 ps
# at SS, about the width of that window, so the last stage of each trim takes
# the size that lands nearest.
set slice_trim_offset 5
set slice_trim_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The axi_clk chain only has to be slow, and it ends on one pin, the axi
# tree's root buffer, so its cell is chosen for the longest stage that still
# follows the core tree from SS to FF. In a chain of its own cell
# (scripts/buffer_chain.py on the kit's Liberty), BUFx4 gives 25.6 ps at SS and
# 14.7 at FF, BUFx8 23.3 and 13.7, BUFx12f 16.1 and 9.6: ratios of 1.74, 1.70
# and 1.68. A chain of 13 BUFx4 left axi_clk 12 ps ahead of core_clk at FF
# when it met it at SS (release 1.4 development), and flat timing then missed
# hold in shift at FF on the register port's outputs (-1.7 ps at
# err_log_valid). BUFx8 steps nearly as far as BUFx4 and follows the tree
# almost as BUFx12f does, at two thirds of its width.
set axi_delay_buffer BUFx8_ASAP7_75t_L

# Timing repair
# Flat timing counts the port budgets from the mean of every register, the
# slices' own included, and so reads the header inputs up to 20 ps later than
# the top's timing on the slice model does. Repairs keep that much setup in
# hand, also while they mend hold.
set setup_margin 20
set hold_margin 10
# After the tree stage the header-input nets take no more hold buffers. The
# tree stage pads them against the slice's model. More padding there on the
# later estimates took setup that no repair can win back on a path of one
# port buffer, and flat timing showed it unneeded.
set hold_free_ports {ing*_valid ing*_hdr[*] ing*_sideband[*] egr*_ready}
set eco_header_hold_margin 5
# Scan shift gets only its true hold misses mended. A margin just under zero
# stops the padding of ends that meet narrowly, which lands on the header
# inputs, whose functional setup has no room for it.
set shift_hold_margin -0.01

# Global route
# M2 carries most of the horizontal tracks of the channel under each bank,
# and over a bank only M6 runs horizontally, so the gcells that a bank's
# bottom edge half covers have little of either. With M2 at 0.5 and M6 at 0.1
# the release 1.6 bases read 1 to 4 tracks over at bank 1's bottom corners
# after the repair (11 of 8 at x = 254.8 um); M2 at 0.4 left 3 of them, and
# M6 with no reserve none.
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.0 M7 0.2}

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Threshold recovery
# Cells with this much setup slack over the floor, in ps, go to RVT tier by
# tier, the most slack first, so that each tier's take-backs stay few. Below
# 15 ps the take-backs outnumber the swaps (on release 1.5's routed slice a
# tier of 8 ps swapped 213 cells and took 214 back).
set vt_recovery_tiers {60 30 15}
