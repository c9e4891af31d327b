# ==============================================================================
# timing.tcl
# Final timing of one mode in a session of its own
# ==============================================================================

source flow/ixu/setup.tcl

# A session keeps what an earlier SDC set, so each mode is read alone.
set mode $::env(TIMING_MODE)

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/final.odb
read_sdc [set ${mode}_sdc]
source $platform/setRC.tcl

read_extracted $build/final_${mode}.spef {slow fast}

report_final_timing $build/reports/final_${mode}_timing.rpt {slow fast}
