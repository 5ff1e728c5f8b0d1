# ============================================================================
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# ============================================================================

# The tree builder spends skew on data-path slack unless -max_skew bounds
# it, and the bound covers the tree and a reserve for routing.
set clock_tree_options [list -max_skew $clock_max_skew]
