# whelk_atu layout settings

# Slice views
# The top's copies of the slice's abstract and timing models (make
# slice-views). The slice outline sets the die below.
set slice_master atu_slice
set slice_view_dir build/whelk_atu/slice_views
set block_lefs [list $slice_view_dir/atu_slice.lef]
set block_libs [list $slice_view_dir/atu_slice_SS.lib]

set slice_lef_handle [open $slice_view_dir/atu_slice.lef]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $slice_lef_handle] -> slice_width slice_height
close $slice_lef_handle

# Floorplan
# Slices and banks sit on a 0.432 um grid in x and a 2.16 um grid in y, where
# the site, row and M4/M5 track pitches all meet, so every slice pin lands on
# a top track. The slice pitch is the longest step of that grid that leaves a
# channel of at most 12 um between slices.
set site asap7sc7p5t
set core_margin 1.08
set macro_grid_x 0.432
set macro_grid_y 2.16
set slice_count 4
set slice_channel_max 12.0
set slice_pitch [format %.3f [expr {floor(($slice_width + $slice_channel_max) / $macro_grid_x) * $macro_grid_x}]]
set slice_end_space 6.912
# Ten free rows under the slices hold the input buffers of the header ports.
set slice_y 4.32
# The north strip holds a 42 um bank flush with the core edge, and 22.5 um
# of rows under it for the stages of the configuration bus and the wires
# that pass under the bank.
set north_strip 64.8

set die_width [format %.3f [expr {2 * $slice_end_space + ($slice_count - 1) * $slice_pitch + $slice_width}]]
set die_height [format %.3f [expr {$slice_y + $slice_height + $north_strip + $core_margin}]]

set macro_master fakeram_256x64
set macro_halo 0.54
# Free sites beside each bank's pin edge, where its 140 pin wires arrive on M4,
# and as many beside its back edge, whose gcells the bank half covers. 2.16 um
# left 1 to 7 tracks of global-route overflow at bank 1's edges in release 1.4.
set bank_pin_clearance 3.24
# Height beside a bank's bottom corners that the keep-out under it covers too
set bank_corner_height 2.16
# Bank b's pins face the register file, crossbar and error log, which gather
# between banks 0 and 1: bank 0 is mirrored, so its pins face east.
set bank_orientations {MY R0 R0 R0}
# Placement bands: each stage reaches 16 um past the last configuration pin,
# over the slice's reset, scan and directory pins, and the AXI front end has
# a column at the west edge. The command registers (op, address, write data)
# take the rows from 10.8 um above the band's floor, the other registers the
# rows below, so that the write data broadcast and the return chains run in
# rows of their own.
# The bands end this far below the banks. The repair's buffers on the long
# nets that pass the banks line the first free rows above the bands, and at
# 0.54 um their wires ran in the gcell row that each bank's bottom edge half
# covers, which overflowed at bank 1's corners; from 1.08 um they run a gcell
# lower, under the bank's edge.
set band_top_gap 1.08
set stage_band_reach 16.0
set command_band_floor 10.8
set port_band_width 12.96
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  bottom {ing*}
  top {egr*}
  left {s_axil_* irq err_* core_clk axi_clk core_rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}
}
# Header port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Power grid
set rail_layers {M1 M2}
set supply_pin_layer M9

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
# The top's own flops fill chains 32 to 35, after the 32 slice chains. The
# axi_clk flops have a chain of their own.
set scan_clock_chains {core_clk 3 axi_clk 1}
set scan_first_chain 32
set scan_chain_limit 1000
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Placement
# The crossbar and the directory responses cross up to 400 um of the north
# strip in one cycle, which the repair of slew and load alone leaves 40 to
# 350 ps short, so placement also repairs setup.
# Release 1.4 puts the drop counters and nine spare clusters into the strip
# as well; at 0.60 the repair's buffers there left 1 to 7 tracks of
# global-route overflow at bank 1's edges (runs/release_1_4.rst).
set place_density 0.58
set place_repair_timing 1

# Spare cells (flow/common/spares.tcl)
# The slice's cluster of 14 cells, each category as the top's netlist uses it
# most. The standard-cell area that takes them is the north strip above the
# bands, between the banks. A pitch of 100 um puts one row of five points
# there, of which the banks and bands leave room for four; with a cluster
# beside each of the five targets and a second beside the drop counters
# (below) that made 10 clusters and 160 cells on release 1.4's netlist, about
# 1.2% of the top's 13,744 placed cells. The slices, the bands and the
# rows kept free under and beside the banks are keep-outs of the stage.
set spare_mix {flop 2 inverter 2 nand 2 nor 1 aoi 1 oai 1 xor 1 mux 1 buffer 1}
set spare_pitch {100.0 44.0}
set spare_reach 8.0
set spare_gap 1.0
set spare_targets {
  register_file {u_regfile.*}
  error_log {u_error_log.*}
  drop_counters {u_drop_count.*}
  crossbar_arbiters {u_dir_crossbar.g_bank*}
  register_port {u_axi_frontend.*}
}

# The drop counters take two clusters, each beside half of their cells in x,
# with AND-type gates on top of the mix. Release 1.5's fix built each
# counter's entry gate of the drop and first carry and its 7-input rest term
# from 9 or 10 spares (38 in all), NAND2 and inverter pairs and each
# cluster's one AOI211 and AO22 among them. In AND gates that is two AND4, two
# AND2 and an AO21 a counter, so each cluster takes those of two counters.
set spare_target_clusters {drop_counters 2}
set spare_target_mix {
  drop_counters {and 4 and_wide 4 and_or 2}
}

# Cells barred from every stage
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
