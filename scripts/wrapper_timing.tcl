# ==============================================================================
# wrapper_timing.tcl
# Block abstract and timing view in a wrapper
# ==============================================================================

source [file join [file dirname [info script]] port_slacks.tcl]

read_lef $::env(WRAPPER_TECH_LEF)
read_lef $::env(WRAPPER_LEF)
read_liberty $::env(WRAPPER_LIBERTY)
read_verilog $::env(WRAPPER_VERILOG)
link_design $::env(WRAPPER_TOP)

# ------------------------------------------------------------------------------
# LEF against Liberty
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $::env(WRAPPER_CELL)]
if {$master eq "NULL"} {
    error "wrapper_timing: no LEF macro $::env(WRAPPER_CELL)"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}

# Buses come with their bits, which are compared alone.
set lib_pins [lmap pin [get_lib_pins $::env(WRAPPER_CELL)/*] { get_name $pin }]
set buses [dict create]
foreach name $lib_pins {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        dict set buses $bus 1
    }
}
set lib_pins [lmap name $lib_pins {
    if {[dict exists $buses $name]} {
        continue
    }
    set name
}]

set missing 0
foreach name [lsort -dictionary $lef_pins] {
    if {$name ni $lib_pins} {
        puts "wrapper_timing: LEF pin $name is not in the Liberty cell"
        incr missing
    }
}
foreach name [lsort -dictionary $lib_pins] {
    if {$name ni $lef_pins} {
        puts "wrapper_timing: Liberty pin $name is not in the LEF macro"
        incr missing
    }
}
puts [format "pins LEF %d Liberty %d unmatched %d size %.3f %.3f" [llength $lef_pins] [llength $lib_pins] $missing \
    [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

read_sdc $::env(WRAPPER_SDC)
puts [format "wrapper setup %.2f hold %.2f" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
write_port_slacks $::env(WRAPPER_PORTS)
