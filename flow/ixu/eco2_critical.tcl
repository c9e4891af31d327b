# ==============================================================================
# eco2_critical.tcl
# Pins of the failing setup paths of an ECO layout
# ==============================================================================

source flow/ixu/setup.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_DIR)/final.odb
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_DIR)/final.spef
}

foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
        puts "pin [get_full_name [get_property $point pin]]"
    }
}
