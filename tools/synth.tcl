# ==============================================================================
# synth.tcl
# Block synthesis at the slow corner
# ==============================================================================

set top     $::env(TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units, macros last.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# Flops without a scan twin are barred, so that every register can be swapped
# for a scan flop after the floorplan. Flops stay RVT like the clock tree, and
# SDF* and the fractional drives are held back as in the platform's own flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_L
    DFF*_ASAP7_75t_SL
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# SLVT may take at most 28% of the cells. The leakiest twin is priced at a
# quarter over its size, which on the full RTL gave 4% SLVT and better slack
# after placement than the default price, with 17% SLVT.
set_layout_estimate -figures {leak_price 0.25}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers stay as written, so that the netlist pairs with the RTL register
# by register and scan covers every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart by name only, so that cells can be counted per unit.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay, enabled or not.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results                > $reports/results.rpt
report_checks -path_count 20  > $reports/paths.rpt
report_cell_usage -flat       > $reports/cells.rpt

write_netlist -flat -paths $netlist

# ------------------------------------------------------------------------------
# Cells by unit, flops, gated flops and SLVT share
# ------------------------------------------------------------------------------

set gated_flops 0
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    foreach load [get_pins -of_objects [$output net] -filter "direction == input"] {
        if {[string match DFF* [get_property [$load instance] ref_name]]} {
            incr gated_flops
        }
    }
}

# Logic cells are named by their unit only in the written netlist.
set units {}
set flops 0
set slvt  0
set logic 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^  ([A-Za-z0-9_]+) \\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {[string match fakeram* $master]} {
        continue
    }
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
        set unit (top)
    }
    dict incr units $unit
    incr logic
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
close $file

set report [open $reports/units.rpt w]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-24s %8d" total $logic]
puts $report ""
puts $report [format "%-24s %8d" flops $flops]
puts $report [format "%-24s %8d" "gated flops" $gated_flops]
puts $report [format "%-24s %8.1f" "gated share (%)" [expr {100.0 * $gated_flops / max(1, $flops)}]]
puts $report [format "%-24s %8d" "SLVT cells" $slvt]
puts $report [format "%-24s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt / max(1, $logic)}]]
close $report
