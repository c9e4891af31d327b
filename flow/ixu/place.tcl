# ==============================================================================
# place.tcl
# Placement, repair and first timing of the ixu block
# ==============================================================================

source flow/ixu/setup.tcl

read_stage scan

file mkdir $build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports
repair_design

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Slow corner, ideal clocks, with the SDC's derates and uncertainty.
estimate_parasitics -placement
report_stage_timing $build/reports/place_timing.rpt

write_stage place

# ------------------------------------------------------------------------------
# Vertical demand
# ------------------------------------------------------------------------------

global_route -allow_congestion
report_vertical_demand $build/reports/vertical_demand.rpt [m7_band_width]
