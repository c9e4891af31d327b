# ==============================================================================
# histogram.tcl
# Setup slack of every end at the slow corner, by unit, and the worst paths
# ==============================================================================

# HISTOGRAM_STAGE names the stage read: place and cts on placement estimates,
# route and final on the routed block's extracted wires. The report counts
# the ends below 0, 0 to 25 and 25 to 50 ps in each unit, with scan flops,
# clock gates, the derates and the uncertainty of the constraints in. Ideal
# clocks before the tree, propagated after it.

source flow/ixu/setup.tcl

set stage  $::env(HISTOGRAM_STAGE)
set output $build/reports/histogram_$stage

if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}
read_stage $stage
if {$stage in {route final}} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

set bins {0 25 50}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [lindex $bins end]]

# Unit of an end: the first part of its instance name, or the ports.
proc end_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return (ports)
    }
    return [lindex [split $name .] 0]
}

set counts {}
set worst  {}
foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set unit  [end_unit [$end pin]]
    set bin   0
    while {$slack >= [lindex $bins $bin]} {
        incr bin
    }
    dict incr counts "$unit $bin"
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}

set period [get_property [get_clocks core_clk] period]
set report [open $output.rpt w]
puts $report [format "Setup slack of the ends at SS by unit, stage %s, core_clk %.0f ps" $stage $period]
puts $report [format "%-20s %8s %8s %8s %10s" unit "< 0" "0-25" "25-50" "worst ps"]
set totals {0 0 0}
foreach unit [lsort [dict keys $worst]] {
    set row {}
    foreach bin {0 1 2} {
        set count [expr {[dict exists $counts "$unit $bin"] ? [dict get $counts "$unit $bin"] : 0}]
        lappend row $count
        lset totals $bin [expr {[lindex $totals $bin] + $count}]
    }
    puts $report [format "%-20s %8d %8d %8d %10.1f" $unit {*}$row [dict get $worst $unit]]
}
puts $report [format "%-20s %8d %8d %8d %10.1f" total {*}$totals [sta::worst_slack -max]]
puts $report [format "total negative slack %.1f ps" [sta::total_negative_slack -max]]
close $report

# The twenty worst paths, one for each end, summarized by histogram.py.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $output.paths
