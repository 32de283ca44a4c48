# Router settings for the clock trees

# The tree builder spends skew on timing unless a limit bounds it.
proc clock_tree_limits {max_skew} {
  list -max_skew $max_skew
}

# Keeps the standing tree and bounds its skew, so that timing repair may move
# its leaves a little. A tree that was edited by hand is otherwise left alone.
proc keep_clock_tree {max_skew} {
  clock_tree_synthesis -keep_tree -max_skew $max_skew
}
