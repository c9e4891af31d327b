# ==============================================================================
# clock.tcl
# Clock tree and timing behind it
# ==============================================================================

source flow/ixu/setup.tcl

read_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform prices clock wire at 51 ohm/um, M5 has 19. Estimating the tree
# on M5 keeps it from being built deeper than the routed wire needs.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
detailed_placement
report_stage_timing $build/reports/clock_timing.rpt

write_stage clock
