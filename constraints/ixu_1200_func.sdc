# ==============================================================================
# ixu_1200_func.sdc
# Functional mode constraints of the 1.20 GHz speed grade
# ==============================================================================

# core_clk at 833 ps and cfg_clk at 1,666 ps. The port delays stay in
# picoseconds as at 1.11 GHz: the wires outside the block are no shorter in
# a faster part (block specification, revision 2.0, section 12).
set ::ixu_core_period 833

source [file join [file dirname [info script]] ixu_func.sdc]
