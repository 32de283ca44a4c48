# Router settings for the slice's clock tree

# Clock gates are copied to their register groups, so that each copy drives
# its registers without buffers behind it. The tree then has five levels to
# every register, and no gate sits far ahead of its registers.
set clock_tree_tool_options {-clone_clock_gates}

# The buffers that drive the register clusters are RVT, which leak about a
# seventh of the LVT twins, while the levels above stay LVT. On release 1.5's
# placement this made the tree 5 ps later at SS (172 to 189 ps) with the same
# skew, and 152 of the 200 tree buffers RVT.
lappend clock_tree_tool_options -sink_clustering_buffer \
  {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
