# ==============================================================================
# route.tcl
# Global and detailed routing of the ixu block
# ==============================================================================

source flow/ixu/setup.tcl

set ::clock_tree_built 1
read_stage cts {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion the route stops on any overflow.
global_route -guide_file $build/route.guide

estimate_parasitics -global_routing
report_stage_timing $build/reports/global_route_timing.rpt

# ------------------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $build/reports/global_route_repair_timing.rpt

# Detailed routing is not started on a setup miss that the wires will not
# make up for.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_setup_limit} {
    error [format "setup misses by %.1f ps after global routing, over the %.0f ps allowed" \
        [expr {-$setup_slack}] $route_setup_limit]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/antenna.rpt

# Extraction drops the router's patches, so the stage is written first.
write_stage route

read_extracted $build/route.spef {slow fast}
report_stage_timing $build/reports/route_timing.rpt
