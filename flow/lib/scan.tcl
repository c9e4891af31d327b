# ==============================================================================
# scan.tcl
# Scan twins of the library's flops
# ==============================================================================

# Name of the scan flop that replaces a flop of this master, empty for cells
# that are no flops. A flop without a twin is an error.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverted drive flavour]} {
        return ""
    }
    set twin SDF${edge}x${drive}_ASAP7_75t_${flavour}
    if {$inverted ne "N" || [[ord::get_db] findMaster $twin] eq "NULL"} {
        error "flop master $master has no scan twin"
    }
    return $twin
}

# Clock port behind a clock net, found by walking back through buffers and,
# unless gates is 0, clock gates. Empty where the walk meets another cell.
proc clock_source {net {gates 1}} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$gates && [string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops in serpentine order: bands of band_height from north to south over
# the west half of the group, then from south to north over the east half,
# so that a chain starts and ends near the north edge.
proc serpentine_order {flops band_height} {
    set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        if {[lindex $flop 1] < $middle} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }

    set order {}
    foreach half [list $west $east] direction {down up} {
        set bands {}
        foreach flop $half {
            dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set eastward [expr {$direction eq "down"}]
        foreach key $keys {
            set band [lsort -real -index 1 [dict get $bands $key]]
            if {!$eastward} {
                set band [lreverse $band]
            }
            lappend order {*}$band
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Buffer between a scan port and the chain, placed in the first row inside
# the port's edge.
proc port_buffer {port name input_net output_net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net

    set pin  [[[$block findBTerm $port] getBBox] xCenter]
    set core [$block getCoreArea]
    set row  [[find_site $::site] getHeight]
    $buffer setLocation $pin [expr {[$core yMax] - $row}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Flops grouped by the clock gate in their fourth field, northmost group
# first, each group in serpentine order.
proc gate_order {flops band_height} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set y [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / [llength $members]}]
        lappend keyed [list $y $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
        lappend order {*}[serpentine_order [lindex $entry 1] $band_height]
    }
    return $order
}
