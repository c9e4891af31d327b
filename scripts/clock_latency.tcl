# ==============================================================================
# clock_latency.tcl
# Clock arrival at the registers and SRAMs, one corner
# ==============================================================================

foreach library $::env(LATENCY_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(LATENCY_TOP)

set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
read_spef $::env(LATENCY_SPEF)

set report [open $::env(LATENCY_REPORT) w]
puts $report "corner $::env(LATENCY_CORNER)"

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Every register clock pin but those of the clock gates, with the SRAMs' own
# clock pins. Names hold brackets, so pins are kept as objects in tables keyed
# by name.
set sinks [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin]: clocked by [llength $clocks] clocks ($clocks)"
    }
    dict set sinks [get_full_name $pin] [list $pin $kind [lindex $clocks 0] [string map {\\ {}} [get_full_name $cell]]]
}
foreach cell [get_cells * -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    if {$pin eq ""} {
        error "[get_full_name $cell]: no clk pin"
    }
    if {![dict exists $sinks [get_full_name $pin]]} {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin]: clocked by [llength $clocks] clocks ($clocks)"
        }
        dict set sinks [get_full_name $pin] [list $pin sram [lindex $clocks 0] [string map {\\ {}} [get_full_name $cell]]]
    }
}

# ------------------------------------------------------------------------------
# Registers behind the useful-skew gates
# ------------------------------------------------------------------------------

# Register clock pins on the clock below a pin, through buffers, inverters
# and further clock gates
proc clock_sinks_below {pin} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return $found
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $::sinks [get_full_name $load]]} {
            lappend found [get_full_name $load]
            continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                lappend found {*}[clock_sinks_below $output]
            }
        }
    }
    return $found
}

# The gates are given as regular expressions on the names, apart by spaces.
# Only a gate that still has its useful-skew buffer at the output clocks its
# registers late on purpose, so only its registers are left out.
set left_out [dict create]
foreach pattern [regexp -all -inline {\S+} $::env(LATENCY_SKEW_GATES)] {
    set gates 0
    foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {![regexp "^${pattern}\$" $name]} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set buffered 0
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[regexp {_skew[0-9]*$} [get_full_name [get_cells -of_objects $load]]]} {
                set buffered 1
            }
        }
        set below {}
        if {$buffered} {
            set below [clock_sinks_below $output]
        }
        foreach sink $below {
            dict set left_out $sink $name
        }
        puts $report [format "skew_gate %s %d %s" $name [llength $below] [expr {$buffered ? "buffered" : "unbuffered"}]]
        incr gates
    }
    if {!$gates} {
        error "no clock gate matches $pattern"
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The late arrival of the rising clock at each sink, in ps, and the early one
# for the insertion delay
dict for {name entry} $sinks {
    lassign $entry pin kind clock cell
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        error "$name: no clock arrival ($late, $early)"
    }
    set spare [expr {[regexp {^spare[0-9]+_flop} $cell] ? "spare" : [regexp {^spare_gate} $cell] ? "spare_enable" : "-"}]
    set behind [expr {[dict exists $left_out $name] ? "left_out" : "-"}]
    puts $report [format "sink %-8s %-8s %-12s %-8s %9.2f %9.2f %s" $clock $kind $spare $behind $late $early $cell]
}

close $report
