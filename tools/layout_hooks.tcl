# ==============================================================================
# layout_hooks.tcl
# Layout tool options beyond OpenROAD's commands
# ==============================================================================

# Without a bound the tree builder spends skew on data paths, which the
# port budgets, counted from the mean arrival, cannot take.
set tool_options(clock_tree_synthesis) [list -max_skew $clock_max_skew]

# Setup repair on global routes changes the cells of failing paths alone. By
# default it sizes every cell for slack and area, which there swapped 11,500
# cells, most of them to SLVT, and took the block over its SLVT limit.
set {tool_options(repair_timing -setup)} [list -few_cells]

# Hold repair pads only the ends under the margin. By default it also keeps
# slack in hand at ends that meet it, which cost a delay cell at most ends
# that the earlier repair had left at the margin.
set {tool_options(repair_timing -hold)} [list -hold_missed_only -few_cells]

# Timing repair on the extracted wires, which routes its own cells, writes the
# router's report again and keeps a round only where it gains.
set tool_steps(routed_repair) {
    repair_routed_timing -hold_margin $routed_hold_margin \
        -hold_args [list -hold_margin $routed_hold_margin -hold_missed_only] \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -output_drc $build/reports/route_drc.rpt]
}
