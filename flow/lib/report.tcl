# ==============================================================================
# report.tcl
# Timing and routing demand reports
# ==============================================================================

proc report_stage_timing {file} {
    set slack [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold  [sta::worst_slack -min]
    set report [open $file w]
    puts $report [format "worst setup slack  %10.1f ps" $slack]
    puts $report [format "total negative     %10.1f ps" $total]
    puts $report [format "worst hold slack   %10.1f ps" $hold]
    close $report
    puts [format "setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $slack $total $hold]
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
}

# Demand of the global route's guides on the vertical layers in columns of
# 10 um, as a share of their tracks, and the band of least demand.
proc report_vertical_demand {file band_width} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die_width  [microns [[$block getDieArea] dx]]
    set die_height [microns [[$block getDieArea] dy]]
    set column 10.0
    set columns [expr {int(ceil($die_width / $column))}]

    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
            && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
            dict set layers [$layer getName] [microns [$layer getPitch]]
        }
    }
    foreach name [dict keys $layers] {
        for {set i 0} {$i < $columns} {incr i} {
            set demand($name,$i) 0.0
        }
    }

    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set name [[$guide getLayer] getName]
            if {![dict exists $layers $name]} {
                continue
            }
            set box [$guide getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set i [expr {min($columns - 1, int($x / $column))}]
            set demand($name,$i) [expr {$demand($name,$i) + [$box dy] / double($dbu)}]
        }
    }

    set report [open $file w]
    puts $report [format "%-16s %s %8s" "x (um)" [join [lmap name [dict keys $layers] { format %7s $name }]] all]
    set total {}
    for {set i 0} {$i < $columns} {incr i} {
        set shares {}
        set used 0.0
        set tracks 0.0
        set width [expr {min($column, $die_width - $i * $column)}]
        dict for {name pitch} $layers {
            set capacity [expr {$width / $pitch * $die_height}]
            lappend shares [format "%6.1f%%" [expr {100 * $demand($name,$i) / $capacity}]]
            set used   [expr {$used + $demand($name,$i)}]
            set tracks [expr {$tracks + $capacity}]
        }
        lappend total [expr {$used / $tracks}]
        puts $report [format "%6.1f - %6.1f  %s %7.1f%%" [expr {$i * $column}] \
            [expr {min($die_width, ($i + 1) * $column)}] [join $shares] [expr {100 * $used / $tracks}]]
    }

    set span [expr {int(ceil($band_width / $column))}]
    set best_left 0
    set best_demand 1e30
    for {set i 0} {$i + $span <= $columns} {incr i} {
        set sum [tcl::mathop::+ {*}[lrange $total $i [expr {$i + $span - 1}]]]
        if {$sum < $best_demand} {
            set best_demand $sum
            set best_left $i
        }
    }
    set left [expr {min($best_left * $column, $die_width - $band_width)}]
    puts $report ""
    puts $report [format "least demand for a band of %.0f um: x = %.1f to %.1f um, %.1f%% of its vertical tracks" \
        $band_width $left [expr {$left + $band_width}] [expr {100 * $best_demand / $span}]]
    close $report
    puts [format "vertical demand: least for the band at x = %.1f um" $left]
}

# Setup and hold at each corner, with the worst paths of each.
proc report_final_timing {file corners} {
    set report [open $file w]
    puts $report [format "%-8s %12s %14s %12s" corner "setup (ps)" "setup TNS (ps)" "hold (ps)"]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        puts $report [format "%-8s %12.1f %14.1f %12.1f" $corner $setup $total $hold]
        puts [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner $setup $total $hold]
    }
    close $report
    foreach corner $corners {
        report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
        report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
    }
}
