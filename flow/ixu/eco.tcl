# ==============================================================================
# eco.tcl
# Engineering changes on the routed ixu block
# ==============================================================================

# No change is open. A change reads the routed database, edits it and writes
# it back as a stage of its own, so that the frozen stages stay as they are.
