# ==============================================================================
# power_window.tcl
# Standard-cell power of each activity window
# ==============================================================================

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# Every window's file lists the same pins, so each read replaces all of the
# previous window's activity.
foreach {window activity} $::env(POWER_ACTIVITY) {
    puts "window $window"
    read_saif -scope $::env(POWER_TOP) $activity
    report_activity_annotation
    report_power -digits 6
    puts "end window $window"
}
