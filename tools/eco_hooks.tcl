# ==============================================================================
# eco_hooks.tcl
# Layout tool steps of an ECO on a routed block
# ==============================================================================

source tools/layout_hooks.tcl

# The spares are wired between the two steps. The second routes the nets
# whose pins changed, on the layers eco_layers, and closes the routing
# session.
set tool_steps(eco_open) { follow_edits }
set tool_steps(eco_route) {
    set_net_routing -layers $eco_layers [get_nets $edited_nets]
    set eco_result [follow_edits -detailed -route_args [list -output_drc $eco/reports/route_drc.rpt] \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
    puts "edit routed: $eco_result"
    global_route -end_incremental
}
