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

# Hold is repaired here alone, on the estimate nearest the routed wires. With
# a repair at the tree as well, 597 ends came here a few ps under the margin
# and took 2,224 more buffers, since their slack moved between the two
# estimates. The scan flops' SI
# checks carry no condition on SE, so hold on the chains is repaired under
# the functional constraints as well.
global_route -start_incremental

# Slew and load keep a margin on global routes. Case analysis holds scan_en in
# the functional constraints and hides its buffer tree from the repair, so it
# is freed here as at stitching. Without that an INVx1 of the tree drove
# seven loads at 0.34 ns of slew against 0.32 ns at SS, which the flow did
# not see and sign-off failed.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup {*}[tool_options "repair_timing -setup"]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options "repair_timing -hold"]
set_dont_use $hold_cells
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

# Ends that the extracted wires leave under the routed hold margin get their
# delay cells here, with the router's own repair where the tool has one.
unset_dont_use $hold_cells
tool_step routed_repair
set_dont_use $hold_cells

check_antennas -report_file $build/reports/antenna.rpt

# Extraction drops the router's patches, so the stage is written first.
write_stage route

read_extracted $build/route.spef {slow fast}
report_stage_timing $build/reports/route_timing.rpt
