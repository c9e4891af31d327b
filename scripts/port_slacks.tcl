# ==============================================================================
# port_slacks.tcl
# Setup and hold slack of every port
# ==============================================================================

# One line a port: name, direction, setup and hold slack in ps, or INF where
# no timed path passes the port. Clock ports are left out.
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    # The searches of a path filter undo the full timing, so they come last.
    set rows [dict create]
    set searched {}
    foreach name [lsort -dictionary [dict keys $ports]] {
        if {$name in $clock_ports} {
            continue
        }
        set port [dict get $ports $name]
        set direction [get_property $port direction]
        set slacks [lmap property {slack_max slack_min} { get_property $port $property }]
        if {[has_required [sta::find_pin $name]]} {
            dict set rows $name [list $direction {*}[lmap slack $slacks { format %.2f $slack }]]
        } else {
            lappend searched $name
        }
    }
    foreach name $searched {
        set port [dict get $ports $name]
        set direction [get_property $port direction]
        dict set rows $name [list $direction {*}[searched_slacks $port $direction]]
    }

    set output [open $file w]
    foreach name [lsort -dictionary [dict keys $rows]] {
        puts $output [format "%-24s %-6s %10s %10s" $name {*}[dict get $rows $name]]
    }
    close $output
}

# A port that reaches no endpoint still reads a slack, against a required
# time of 0. Where a check has no other required time at the port, once the
# slack has been read, its paths are searched one by one.
proc has_required {pin} {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        set found 0
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set required [[$paths next] required]
                if {$required != 0.0 && abs($required) < 1e20} {
                    set found 1
                }
            }
            $paths finish
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

proc searched_slacks {port direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set values {}
    foreach check {max min} {
        set worst INF
        foreach path [find_timing_paths $side $port -path_delay $check -group_path_count 1] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "INF" || $slack < $worst)} {
                set worst [format %.2f $slack]
            }
        }
        lappend values $worst
    }
    return $values
}
