# Router settings for the slice's clock tree

# Clock gates are copied to their register groups, so that each copy drives
# its registers without buffers behind it. The tree then has five levels to
# every register, and no gate sits far ahead of its registers.
set clock_tree_tool_options {-clone_clock_gates}
