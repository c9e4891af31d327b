# ==============================================================================
# clock_power_split.tcl
# Clock-tree and idle power by cell group
# ==============================================================================

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

set scene  [sta::cmd_scene]
set report [open $::env(POWER_REPORT) w]
puts $report "release $::env(POWER_RELEASE)"
puts $report "period_ns $::env(POWER_PERIOD_NS)"

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Cells of the power report's Clock group: every output is on a clock.
set liberty_cells [dict create]
foreach library_cell [get_lib_cells */*] {
    dict set liberty_cells [get_name $library_cell] 1
}

# Names hold brackets, so cells are kept as objects and found by name in
# these tables, never by a get_cells pattern.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
        set cell [get_cells -of_objects $pin]
        dict set clock_cells [get_full_name $cell] $cell
    }
}

set registers [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $clock_cells [get_full_name $cell]]} {
        dict set registers [get_full_name $cell] $pin
    }
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
}

# Parent of every clock cell and register, towards the clock port
set parent [dict create]
dict for {name cell} $clock_cells {
    set input [clock_input $cell]
    dict set parent $name [expr {$input eq "" ? "" : [driver_of $input]}]
}
dict for {name pin} $registers {
    dict set parent $name [driver_of $pin]
}

proc is_gate {name} {
    global clock_cells
    expr {[string match ICG* [get_property [dict get $clock_cells $name] ref_name]]}
}

# A cell is gated when a clock gate lies between it and the port. Depth
# counts the clock cells from the port down to the cell itself.
set gated [dict create]
set depth [dict create]
proc trace {name} {
    global parent gated depth clock_cells
    if {[dict exists $gated $name]} {
        return
    }
    set up [dict get $parent $name]
    if {$up eq "" || ![dict exists $clock_cells $up]} {
        dict set gated $name 0
        dict set depth $name [expr {[dict exists $clock_cells $name] ? 1 : 0}]
        return
    }
    trace $up
    dict set gated $name [expr {[dict get $gated $up] || [is_gate $up]}]
    dict set depth $name [expr {[dict get $depth $up] + ([dict exists $clock_cells $name] ? 1 : 0)}]
}
foreach name [dict keys $parent] {
    trace $name
}

# ------------------------------------------------------------------------------
# Cell groups
# ------------------------------------------------------------------------------

set group_names {tree_ungated tree_gated gates skew flops_ungated flops_gated flops_spare hold spare_logic logic}
foreach group $group_names {
    set members($group) {}
}
set masters [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $liberty_cells $master] || [string match fakeram* $master]} {
        continue
    }
    if {[dict exists $clock_cells $name]} {
        if {[string match ICG* $master]} {
            set group gates
        } elseif {[regexp {_skew[0-9]*$} $name]} {
            set group skew
        } elseif {[dict get $gated $name]} {
            set group tree_gated
        } else {
            set group tree_ungated
        }
        dict incr masters "$group [regsub {_ASAP7_75t_.*} $master {}]"
    } elseif {[dict exists $registers $name]} {
        if {[regexp {^spare[0-9]+_flop} $name]} {
            set group flops_spare
        } elseif {[dict get $gated $name]} {
            set group flops_gated
        } else {
            set group flops_ungated
        }
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set group hold
    } elseif {[regexp {^spare[0-9]+_} $name] || [regexp {^spare_gate(_cfg|[0-9]+)_tie$} $name]} {
        set group spare_logic
    } else {
        set group logic
    }
    lappend members($group) $cell
}

foreach group $group_names {
    puts $report [format "count %-14s %d" $group [llength $members($group)]]
}
dict for {key count} $masters {
    puts $report "master $key $count"
}

# ------------------------------------------------------------------------------
# Tree depth and capacitance
# ------------------------------------------------------------------------------

foreach group {flops_ungated flops_gated flops_spare} {
    set levels {}
    foreach cell $members($group) {
        lappend levels [dict get $depth [get_full_name $cell]]
    }
    if {$levels eq ""} {
        puts $report [format "depth %-14s - - -" $group]
        continue
    }
    set levels [lsort -integer $levels]
    puts $report [format "depth %-14s %d %d %.2f" $group [lindex $levels 0] [lindex $levels end] \
        [expr {[tcl::mathop::+ {*}$levels] / double([llength $levels])}]]
}

# Liberty capacitance of a cell pin, in fF
set pin_capacitances [dict create]
proc pin_capacitance {pin} {
    global pin_capacitances
    set cell [get_cells -of_objects $pin]
    set key [get_property $cell ref_name]/[get_property $pin lib_pin_name]
    if {![dict exists $pin_capacitances $key]} {
        set library_cell [get_full_name [get_lib_cells -of_objects $cell]]
        dict set pin_capacitances $key \
            [get_property [get_lib_pins $library_cell/[get_property $pin lib_pin_name]] capacitance]
    }
    return [dict get $pin_capacitances $key]
}

proc input_capacitance {cells} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [pin_capacitance [clock_input $cell]]}]
    }
    return $total
}

foreach group {tree_ungated tree_gated gates skew} {
    puts $report [format "input_fF %-14s %.2f" $group [input_capacitance $members($group)]]
}

# Load of the clock nets: wire, every pin, and the register clock pins
set spare_pin_capacitance [get_property [get_lib_pins */SDFHx1_ASAP7_75t_R/CLK] capacitance]
foreach kind {wire pins} {
    set load($kind) 0.0
}
set net_capacitance [dict create]
dict for {name cell} $clock_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
        continue
    }
    set load(wire) [expr {$load(wire) + [$net wire_capacitance $scene max] * 1e15}]
    set load(pins) [expr {$load(pins) + [$net pin_capacitance $scene max] * 1e15}]
    dict set net_capacitance $name [expr {[$net capacitance $scene max] * 1e15}]
}
set register_pins [lmap cell [concat $members(flops_ungated) $members(flops_gated) $members(flops_spare)] {
    dict get $registers [get_full_name $cell]
}]
set register_capacitance 0.0
foreach pin $register_pins {
    set register_capacitance [expr {$register_capacitance + [pin_capacitance $pin]}]
}
puts $report [format "load_fF wire %.2f" $load(wire)]
puts $report [format "load_fF pins %.2f" $load(pins)]
puts $report [format "load_fF register_pins %.2f" $register_capacitance]

# Clock cells below which only spare flops lie, and the leaves that spare
# flops share with other sinks. The spare clock gates and their enable flops
# serve the spare flops alone, so they count as spare sinks too.
proc is_spare_gate {name} {
    regexp {^spare_gate(_cfg|[0-9]+)$} $name
}
proc is_spare_enable {name} {
    regexp {^spare_gate(_cfg|[0-9]+)_enable$} $name
}
set kinds [dict create]
proc sink_kinds {name} {
    global clock_cells kinds
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set found {}
    set output [get_pins -of_objects [dict get $clock_cells $name] -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set load [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_cells $load]} {
            set below [sink_kinds $load]
        } elseif {[regexp {^spare[0-9]+_flop} $load] || [is_spare_enable $load]} {
            set below spare
        } else {
            set below other
        }
        set found [lsort -unique [concat $found $below]]
    }
    dict set kinds $name $found
    return $found
}

set spare_cells {}
dict for {name cell} $clock_cells {
    if {[sink_kinds $name] eq "spare"} {
        lappend spare_cells $cell
    }
}
set spare_loads [dict create]
foreach cell $members(flops_spare) {
    dict incr spare_loads [dict get $parent [get_full_name $cell]]
}

# Spare clock cells by group, and the clock pins of the enable flops and
# spare gates that lie on shared leaves, in fF
foreach group {spare_gates spare_tree_gated spare_tree_ungated spare_enable} {
    set members($group) {}
}
foreach cell $spare_cells {
    set name [get_full_name $cell]
    if {[is_spare_gate $name]} {
        lappend members(spare_gates) $cell
    } elseif {[dict get $gated $name]} {
        lappend members(spare_tree_gated) $cell
    } else {
        lappend members(spare_tree_ungated) $cell
    }
}
proc add_load {loads key capacitance} {
    upvar $loads table
    if {[dict exists $table $key]} {
        set capacitance [expr {[dict get $table $key] + $capacitance}]
    }
    dict set table $key $capacitance
}
set spare_other_loads [dict create]
foreach cell $members(flops_ungated) {
    if {[is_spare_enable [get_full_name $cell]]} {
        lappend members(spare_enable) $cell
        set pin [dict get $registers [get_full_name $cell]]
        add_load spare_other_loads [driver_of $pin] [pin_capacitance $pin]
    }
}
foreach cell $members(spare_gates) {
    add_load spare_other_loads [dict get $parent [get_full_name $cell]] [pin_capacitance [clock_input $cell]]
}

set shared_leaves [dict create]
foreach leaf [lsort -unique [concat [dict keys $spare_loads] [dict keys $spare_other_loads]]] {
    if {[dict exists $clock_cells $leaf] && [dict get $kinds $leaf] ne "spare"} {
        set count [expr {[dict exists $spare_loads $leaf] ? [dict get $spare_loads $leaf] : 0}]
        set other [expr {[dict exists $spare_other_loads $leaf] ? [dict get $spare_other_loads $leaf] : 0.0}]
        dict set shared_leaves $leaf [list $count $other]
    }
}
foreach group {spare_gates spare_tree_gated spare_tree_ungated spare_enable} {
    puts $report [format "count %-14s %d" $group [llength $members($group)]]
}
puts $report [format "spare_tree %d %d" [llength $spare_cells] [dict size $shared_leaves]]
puts $report [format "input_fF spare_tree %.2f" [input_capacitance $spare_cells]]
puts $report [format "load_fF spare_pins %.2f" [expr {[llength $members(flops_spare)] * $spare_pin_capacitance}]]

# ------------------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------------------

proc group_power {cells} {
    global scene
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sums [lmap sum $sums value [sta::instance_power $cell $scene] {expr {$sum + $value}}]
    }
    return $sums
}

proc write_power {window label values} {
    global report
    puts $report [format "power %-8s %-18s %s" $window $label [join [lmap value $values {format %.6f [expr {$value * 1e3}]}]]]
}

# The data and scan pins of each register keep their duty and lose their
# toggles, so that what remains of its internal power is that of its clock
# pin in the states that the window gave it. Every duty is read before the
# first is set, because each set makes the tool propagate all activity again
# at the next read.
proc clock_pin_only {cells} {
    set duties {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction != internal"] {
            if {![get_property $pin is_register_clock]} {
                lappend duties $pin [lindex [get_property $pin activity] 1]
            }
        }
    }
    foreach {pin duty} $duties {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
}

foreach {window activity} $::env(POWER_ACTIVITY) {
    read_saif -scope $::env(POWER_TOP) $activity

    # Design groups as the power check reads them
    set design [sta::design_power $scene]
    foreach label {total sequential combinational clock macro pad} values [lmap start {0 4 8 12 16 20} {lrange $design $start [expr {$start + 3}]}] {
        write_power $window design_$label $values
    }

    foreach group $group_names {
        write_power $window $group [group_power $members($group)]
    }

    # Spare flops' share of a shared leaf is the switching power of their
    # own pin load.
    write_power $window spare_tree [group_power $spare_cells]
    set share 0.0
    dict for {name loads} $shared_leaves {
        lassign $loads count other
        set switching [lindex [sta::instance_power [dict get $clock_cells $name] $scene] 1]
        set share [expr {$share + $switching * ($count * $spare_pin_capacitance + $other) / [dict get $net_capacitance $name]}]
    }
    write_power $window spare_leaf_share [list 0.0 $share 0.0 $share]
    foreach group {spare_gates spare_tree_gated spare_tree_ungated} {
        write_power $window $group [group_power $members($group)]
    }

    # Where each register clock pin took its activity from
    set origins [dict create]
    foreach pin $register_pins {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    dict for {origin count} $origins {
        puts $report "origin $window register_clock_pins $origin $count"
    }

    clock_pin_only [concat $members(flops_ungated) $members(flops_gated) $members(flops_spare)]
    foreach group {flops_ungated flops_gated flops_spare spare_enable} {
        write_power $window ${group}_clock_pin [group_power $members($group)]
    }
}

close $report
