# ==============================================================================
# spares.tcl
# Spare cells for metal-only changes
# ==============================================================================

# Clusters of spare cells on a grid over the rows, clear of the macros and
# their halo. Each cluster has a tie-low cell on whose net every gate input
# and every spare flop's data input lies, so that a later change only cuts
# and reroutes metal. The gates' outputs stay open. The spare flops clock on
# core_clk, select on scan_en and are stitched into the chains like the rest.
# The gates, the tie cells and the tie nets are marked dont_touch. The flops
# are not, so that stitching and the tree builder can reach their pins.
#
# cluster: suffix and master of each cell in turn; count: clusters wanted. Returns the
# clusters as a list of {index x y}.
proc create_spares {cluster count halo} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set core  [$block getCoreArea]
    set left   [microns [$core xMin]]
    set bottom [microns [$core yMin]]
    set right  [microns [$core xMax]]
    set top    [microns [$core yMax]]

    # Width of a cluster's row of cells, which must stay clear of the macros
    set width 0.0
    foreach {suffix name} $cluster {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare master $name not found"
        }
        set width [expr {$width + [microns [$master getWidth]]}]
    }
    set tie [$db findMaster $::spare_tie_cell]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[microns [$box xMin]] - $halo - $width}] \
                                 [expr {[microns [$box yMin]] - $halo - 1.0}] \
                                 [expr {[microns [$box xMax]] + $halo}] \
                                 [expr {[microns [$box yMax]] + $halo + 1.0}]]
        }
    }

    # The coarsest square grid that gives the clusters wanted
    set points {}
    for {set pitch 40.0} {$pitch >= 4.0} {set pitch [expr {$pitch - 0.25}]} {
        set points {}
        set columns [expr {int(($right - $left - $width) / $pitch)}]
        set rows    [expr {int(($top - $bottom - 2.0) / $pitch)}]
        set x0 [expr {$left + ($right - $left - $width - $columns * $pitch) / 2.0}]
        set y0 [expr {$bottom + ($top - $bottom - $rows * $pitch) / 2.0}]
        for {set row 0} {$row <= $rows} {incr row} {
            for {set column 0} {$column <= $columns} {incr column} {
                set x [expr {$x0 + $column * $pitch}]
                set y [expr {$y0 + $row * $pitch}]
                set free 1
                foreach box $macros {
                    lassign $box x1 y1 x2 y2
                    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] >= $count} {
            break
        }
    }
    set points [lrange $points 0 [expr {$count - 1}]]
    puts [format "spares: %d clusters of %d cells on a %.2f um grid" [llength $points] \
        [expr {[llength $cluster] / 2 + 1}] $pitch]

    set clock_net  [[$block findBTerm core_clk] getNet]
    set select_net [[$block findBTerm scan_en] getNet]
    set clusters {}
    set index 0
    foreach point $points {
        lassign $point x y
        set tie_inst [odb::dbInst_create $block $tie spare${index}_tie]
        set tie_net  [odb::dbNet_create $block spare${index}_low]
        [$tie_inst findITerm L] connect $tie_net
        set cells [list $tie_inst]
        set offset 0.0
        foreach {suffix name} $cluster {
            set inst [odb::dbInst_create $block [$db findMaster $name] spare${index}_$suffix]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    SE      { $iterm connect $select_net }
                    SI      { }
                    default { $iterm connect $tie_net }
                }
            }
            lappend cells $inst
        }
        foreach inst $cells {
            $inst setLocation [expr {round(($x + $offset) * [$block getDbUnitsPerMicron])}] \
                              [expr {round($y * [$block getDbUnitsPerMicron])}]
            $inst setPlacementStatus PLACED
            if {[$inst findITerm SI] eq "NULL"} {
                $inst setDoNotTouch 1
            }
            set offset [expr {$offset + [microns [[$inst getMaster] getWidth]]}]
        }
        $tie_net setDoNotTouch 1
        lappend clusters [list $index $x $y]
        incr index
    }
    return $clusters
}

# Spare cells by cluster, type and place, after legalization
proc report_spares {file} {
    set block  [ord::get_db_block]
    set report [open $file w]
    set counts {}
    puts $report [format "%-24s %-24s %9s %9s" instance master x_um y_um]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare* [$inst getName]]} {
            lappend spares [list [$inst getName] $inst]
        }
    }
    foreach entry [lsort -dictionary -index 0 $spares] {
        set inst [lindex $entry 1]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        puts $report [format "%-24s %-24s %9.3f %9.3f" [$inst getName] $master [microns $x] [microns $y]]
        dict incr counts $master
    }
    puts $report ""
    set total 0
    dict for {master count} $counts {
        puts $report [format "%-24s %5d" $master $count]
        incr total $count
    }
    puts $report [format "%-24s %5d" total $total]
    close $report
    puts "spares: $total cells, listed in $file"
}
