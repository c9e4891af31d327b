# ==============================================================================
# layout_hooks_lp.tcl
# Layout tool options of release 2.2 over the block's own
# ==============================================================================

source tools/layout_hooks.tcl
