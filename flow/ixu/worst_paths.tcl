# ==============================================================================
# worst_paths.tcl
# Worst setup and hold paths of one mode
# ==============================================================================

source flow/ixu/setup.tcl

set mode $::env(TIMING_MODE)

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/final.odb
read_sdc [set ${mode}_sdc]
source $platform/setRC.tcl

foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}

# Ten paths of each group, one per endpoint, so that the ten worst of the
# whole mode are among them.
set count $worst_path_count
foreach {check delay corner} {setup max slow hold min fast} {
    report_checks -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 1 \
        > $build/reports/worst_paths_${mode}_${check}.txt
}
