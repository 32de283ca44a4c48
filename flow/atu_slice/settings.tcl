# atu_slice layout settings

# Floorplan
# Sized at the first placement so that cells, taps and macros fill 52% of
# the core (see runs/). Both sides are whole sites and rows.
set die_width 118.044
set die_height 113.67
set core_margin 1.08
set site asap7sc7p5t
set macro_master fakeram_256x64
# Macros sit on a 0.432 um grid in x and a 2.16 um grid in y, where the M3
# and M5 tracks meet their M4 pins and the rows line up with them.
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set utilization_target 52
set utilization_tolerance 1.0
# Bank pins face the centre: MY in the west column, R0 in the east
set macro_orientations {west MY east R0}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Edge of each port, by the first pattern that matches
set pin_sides {
  bottom {ing_*}
  top {egr_* dir_* cfg_* core_clk core_rst_n test_mode scan_*}
}

# Power grid
set supply_pin_layer M6

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
# Pairs of clock and the number of chains that its flops fill
set scan_clock_chains {core_clk 8}
set scan_chain_limit 1000
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Placement
set place_density 0.62

# Spare cells (flow/common/spares.tcl)
# A cluster: two scan flops, two inverters, two NANDs, a NOR, an AOI, an OAI,
# an XOR, a mux-like AND-OR and a buffer, each category as the netlist uses it
# most, with a tie-high and a tie-low cell: 14 cells. A pitch of 29 x 28 um
# puts 16 points on the core, of which the 6 on the banks and their halos have
# no room within reach and are dropped; with a cluster beside each of the four
# targets that makes 14 clusters, 196 cells, about 1% of the slice's 20,835
# placed cells of release 1.3.
set spare_mix {flop 2 inverter 2 nand 2 nor 1 aoi 1 oai 1 xor 1 mux 1 buffer 1}
set spare_pitch {29.0 28.0}
set spare_reach 5.0
set spare_gap 1.0
set spare_targets {
  configuration {u_config.*}
  window_match {u_match.*}
  split {u_splitter.*}
  rewrite {u_rewrite.*}
}

# Cells barred from every stage
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
