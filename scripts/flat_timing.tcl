# ==============================================================================
# flat_timing.tcl
# Final netlist timed with its parasitics and an SDC
# ==============================================================================

source [file join [file dirname [info script]] port_slacks.tcl]

set corners $::env(FLAT_CORNERS)

define_corners {*}$corners
foreach corner $corners {
    foreach liberty $::env(FLAT_LIBERTY_$corner) {
        read_liberty -corner $corner $liberty
    }
}
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)
read_sdc $::env(FLAT_SDC)

foreach corner $corners {
    read_spef -corner $corner $::env(FLAT_SPEF)
}
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Worst slack of each corner
# ------------------------------------------------------------------------------

foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "corner %s setup %.2f tns %.2f hold %.2f" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# ------------------------------------------------------------------------------
# Reference pins and port slacks
# ------------------------------------------------------------------------------

# Latest and earliest rising clock arrival at each reference pin, in ps
foreach name [expr {[info exists ::env(FLAT_REFERENCES)] ? $::env(FLAT_REFERENCES) : {}}] {
    set vertex [lindex [[sta::get_pin_error pin $name] vertices] 0]
    set arrivals {}
    foreach side {max min} {
        set found {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            lappend found [expr {1e12 * [[$paths next] arrival]}]
        }
        $paths finish
        if {![llength $found]} {
            error "flat_timing: no clock arrives at $name"
        }
        lappend arrivals [format %.3f [tcl::mathfunc::$side {*}$found]]
    }
    puts "reference $name [join $arrivals]"
}

if {[info exists ::env(FLAT_PORTS)]} {
    if {[llength $corners] != 1} {
        error "flat_timing: port slacks are written for one corner only"
    }
    write_port_slacks $::env(FLAT_PORTS)
}
