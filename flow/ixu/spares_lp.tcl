# ==============================================================================
# spares_lp.tcl
# Spare clusters and spare clock gates of release 2.2
# ==============================================================================

# Clusters and gates come from the table of flow/lib/spare_grid.py. Every
# gate input and spare flop data input lies on the cluster's tie-low net, as
# in release 2.0. The spare flops of a region clock through a spare clock
# gate, whose enable is the inverted output of an enable flop on the
# free-running tree. That flop's data sits on a tie-high net, so the gate
# stays closed in function and the timer sees no constant on it. The kit's
# scan flop has only an inverted output, so a metal change opens the gate by
# moving the enable flop's data onto a tie-low net. scan_en opens every gate
# in shift.
proc place_inst {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc create_spares_lp {cluster table} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set select_net [[$block findBTerm scan_en] getNet]

    set clusters {}
    set gates {}
    set handle [open $table]
    while {[gets $handle line] >= 0} {
        switch [lindex $line 0] {
            cluster { lappend clusters [lrange $line 1 3] }
            gate    { lappend gates [lrange $line 1 end] }
        }
    }
    close $handle

    # Clusters
    set flops {}
    set cells 0
    foreach entry $clusters {
        lassign $entry index x y
        set tie_inst [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] spare${index}_tie]
        set tie_net  [odb::dbNet_create $block spare${index}_low]
        [$tie_inst findITerm L] connect $tie_net
        set members [list $tie_inst]
        foreach {suffix name} $cluster {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                error "spare master $name not found"
            }
            set inst [odb::dbInst_create $block $master spare${index}_$suffix]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK     { dict lappend flops $index $inst }
                    SE      { $iterm connect $select_net }
                    SI      { }
                    default { $iterm connect $tie_net }
                }
            }
            lappend members $inst
        }
        set offset 0.0
        foreach inst $members {
            place_inst $inst [expr {$x + $offset}] $y
            if {[$inst findITerm SI] eq "NULL"} {
                $inst setDoNotTouch 1
            }
            set offset [expr {$offset + [microns [[$inst getMaster] getWidth]]}]
            incr cells
        }
        $tie_net setDoNotTouch 1
    }

    # Spare clock gates
    set gated 0
    foreach entry $gates {
        lassign $entry number clock x y
        set members [lrange $entry 4 end]
        set name   [expr {$number eq "cfg" ? "spare_gate_cfg" : "spare_gate$number"}]
        set clock_net [[$block findBTerm $clock] getNet]

        set gate   [odb::dbInst_create $block [$db findMaster $::spare_gate_cell] $name]
        set enable [odb::dbInst_create $block [$db findMaster $::spare_enable_cell] ${name}_enable]
        set tie    [odb::dbInst_create $block [$db findMaster $::spare_high_cell] ${name}_tie]
        set high_net   [odb::dbNet_create $block ${name}_high]
        set enable_net [odb::dbNet_create $block ${name}_open]
        set gated_net  [odb::dbNet_create $block ${name}_clock]

        [$tie findITerm H] connect $high_net
        [$enable findITerm D] connect $high_net
        [$enable findITerm CLK] connect $clock_net
        [$enable findITerm SE] connect $select_net
        [$enable findITerm QN] connect $enable_net
        [$gate findITerm ENA] connect $enable_net
        [$gate findITerm SE] connect $select_net
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm GCLK] connect $gated_net
        foreach index $members {
            foreach flop [dict get $flops $index] {
                [$flop findITerm CLK] connect $gated_net
                incr gated
            }
        }

        place_inst $gate $x $y
        place_inst $enable [expr {$x + [microns [[$gate getMaster] getWidth]]}] $y
        place_inst $tie [expr {$x + [microns [[$gate getMaster] getWidth]] + [microns [[$enable getMaster] getWidth]]}] $y
        $tie setDoNotTouch 1
        $high_net setDoNotTouch 1
        incr cells 3
    }
    puts [format "spares: %d clusters, %d spare clock gates over %d spare flops, %d cells" \
        [llength $clusters] [llength $gates] $gated $cells]
}
