# ==============================================================================
# finish.tcl
# Fill, final database and final timing
# ==============================================================================

source flow/ixu/setup.tcl

set ::clock_tree_built 1
read_stage route {slow fast}

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final.v

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------

read_extracted $build/final.spef {slow fast}

report_final_timing $build/reports/final_timing.rpt {slow fast}
report_clock_skew -digits 1 >> $build/reports/final_timing.rpt
report_design_area >> $build/reports/final_timing.rpt
