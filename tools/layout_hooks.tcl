# ==============================================================================
# layout_hooks.tcl
# Layout tool options beyond OpenROAD's commands
# ==============================================================================

# Without a bound the tree builder spends skew on data paths, which the
# port budgets, counted from the mean arrival, cannot take.
set tool_options(clock_tree_synthesis) [list -max_skew $clock_max_skew]
