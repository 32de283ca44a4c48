# ECO settings

# Placement of new cells
# Nets with more pins than this (clock, scan enable, reset trees) do not pull
# a new cell towards their centre.
set eco_placement_fanout 40

# Clock
# flops a new leaf buffer, as on the tree's own leaves
set eco_leaf_loads 20

# Scan
set eco_chain_limit 1000
set eco_chain_clock core_clk

# Timing repair on extracted wires, with the release's margins
set eco_setup_margin 20
set eco_hold_margin 10
# Levels of released logic ahead of a spliced gate that may swap threshold
# voltage
set eco_cone_depth 8
