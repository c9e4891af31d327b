# ==============================================================================
# lp_trial.tcl
# Metal-only trial of spare flops on release 2.2
# ==============================================================================

source flow/ixu/setup.tcl

set eco $::env(ECO_DIR)
# The trial's nets keep off M7 and its straps.
set eco_layers M2-M6
file mkdir $eco/reports

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/final.odb
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Choice of gates and flops
# ------------------------------------------------------------------------------

# Distance between the centres of two cells, along x plus along y, in um
proc gap {a b} {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set dx [expr {([$boxa xMin] + [$boxa xMax] - [$boxb xMin] - [$boxb xMax]) / 2.0}]
    set dy [expr {([$boxa yMin] + [$boxa yMax] - [$boxb yMin] - [$boxb yMax]) / 2.0}]
    return [expr {(abs($dx) + abs($dy)) / [$::block getDbUnitsPerMicron]}]
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# Spare flops clocked by a gate, through the buffers of its sub-tree
proc gated_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "CLK" && [regexp {^spare\d+_flop\d+$} [$inst getName]]} {
                lappend flops $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $flops
}

set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^spare\d+_tie$} [$inst getName]]} {
        lappend ties $inst
    }
}
if {![llength $ties]} {
    error "no spare tie-low cells"
}

proc nearest_tie {inst} {
    set best {}
    foreach tie $::ties {
        set distance [gap $inst $tie]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $tie]
        }
    }
    return $best
}

proc net_name {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The closed gate and unused flop of each clock whose new wires are the
# shortest: the enable flop's D to the nearest tie-low cell, and the loop of
# the flop through its cluster's unused buffer.
proc choose {gates} {
    set best {}
    foreach gate $gates {
        set enable [inst_of [$gate getName]_enable]
        if {[net_name $enable D] ne "[$gate getName]_high"} {
            continue
        }
        lassign [nearest_tie $enable] tie_gap tie
        foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [gated_flops $gate]] {
            regexp {^(spare\d+)_} [$flop getName] - cluster
            set buffer [$::block findInst ${cluster}_buf]
            if {$buffer eq "NULL" || [net_name $flop D] ne "${cluster}_low" || [net_name $buffer A] ne "${cluster}_low"
                || [net_name $buffer Y] ne ""} {
                continue
            }
            set cost [expr {$tie_gap + 2 * [gap $flop $buffer]}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $gate $enable $tie $flop $buffer]
            }
        }
    }
    if {$best eq {}} {
        error "no closed gate with an unused flop and buffer among [lmap gate $gates { $gate getName }]"
    }
    return [lrange $best 1 end]
}

set core_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_gate\d+$} [$inst getName]]} {
        lappend core_gates $inst
    }
}
if {[info exists ::env(TRIAL_GATE)] && $::env(TRIAL_GATE) ne ""} {
    set core_gates [list [inst_of spare_gate$::env(TRIAL_GATE)]]
}
set trials [dict create \
    core_clk [choose $core_gates] \
    cfg_clk  [choose [list [inst_of spare_gate_cfg]]]]

set report [open $eco/reports/choice.rpt w]
puts $report [format "%-9s %-16s %-24s %-12s %-16s %-12s %s" clock gate "enable flop" "tie-low" flop buffer "flop clock net"]
dict for {clock trial} $trials {
    lassign $trial gate enable tie flop buffer
    puts $report [format "%-9s %-16s %-24s %-12s %-16s %-12s %s" $clock [$gate getName] [$enable getName] \
        [$tie getName] [$flop getName] [$buffer getName] [[[$flop findITerm CLK] getNet] getName]]
}
close $report

# ------------------------------------------------------------------------------
# Clock slew and timing
# ------------------------------------------------------------------------------

# Clock pins from each gate down to its flop, sub-tree buffers included
proc clock_pins {gate flop} {
    set pins [list [$gate getName]/CLK [$gate getName]/GCLK]
    set buffers {}
    set term [$flop findITerm CLK]
    while {1} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq $gate} {
            break
        }
        set inst [$driver getInst]
        set buffers [linsert $buffers 0 [$inst getName]/[[$driver getMTerm] getName]]
        set term [$inst findITerm A]
        if {$term eq "NULL"} {
            break
        }
    }
    return [concat $pins $buffers [list [$flop getName]/CLK]]
}

# Greatest rising or falling slew at a pin in one corner, in ps
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 2 [get_pins $pin] }
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text - rise fall]} {
        error "no slew of $pin at $corner: $text"
    }
    return [format %.1f [expr {max($rise, $fall)}]]
}

proc worst_slack {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq {} ? "-" : [format %.1f $worst]}]
}

proc report_trial {file} {
    set report [open $file w]
    puts $report "Clock slew (ps, greatest of rise and fall)"
    puts $report [format "%-9s %-48s %8s %8s" clock pin SS FF]
    dict for {clock trial} $::trials {
        lassign $trial gate - - flop
        foreach pin [clock_pins $gate $flop] {
            puts $report [format "%-9s %-48s %8s %8s" $clock $pin [pin_slew $pin slow] [pin_slew $pin fast]]
        }
    }
    puts $report ""
    puts $report "Worst slack (ps), func mode"
    puts $report [format "%-9s %-30s %10s %10s %10s %10s" clock end "setup SS" "setup FF" "hold SS" "hold FF"]
    dict for {clock trial} $::trials {
        lassign $trial gate enable - flop
        set ends [list \
            "[$flop getName]/D"  [list -to [get_pins [$flop getName]/D]] \
            "from [$flop getName]" [list -from [get_pins [$flop getName]/CLK]] \
            "[$gate getName]/ENA" [list -to [get_pins [$gate getName]/ENA]]]
        foreach {name selection} $ends {
            puts $report [format "%-9s %-30s %10s %10s %10s %10s" $clock $name \
                [worst_slack {*}$selection -path_delay max -corner slow] \
                [worst_slack {*}$selection -path_delay max -corner fast] \
                [worst_slack {*}$selection -path_delay min -corner slow] \
                [worst_slack {*}$selection -path_delay min -corner fast]]
        }
    }
    close $report
}

report_trial $eco/reports/trial_before.rpt

# ------------------------------------------------------------------------------
# Wires and cells before the edit
# ------------------------------------------------------------------------------

# Every wire as its encoding, to prove afterwards that only the trial's nets
# changed
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set text {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        append text [$wire getOpcode $index] : [$wire getData $index] " "
    }
    return $text
}

proc wires {} {
    set wires {}
    foreach net [$::block getNets] {
        dict set wires [$net getName] [wire_text $net]
    }
    return $wires
}

proc cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set wires_before [wires]
set cells_before [cells]

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}

set tool_eco [info exists ::tool_steps(eco_route)]
if {$tool_eco} {
    tool_step eco_open
} else {
    global_route -start_incremental
}

set edited_nets {}

# The spares and their tie nets are dont_touch, so the flags are lifted for
# the change and set again, which keeps later steps from sizing the cells.
proc trial_connect {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        lappend ::edited_nets [$old getName]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    lappend ::edited_nets [$net getName]
}

# The kit's scan flop has only QN, so the gate opens when its enable flop
# holds 0: D goes onto a tie-low net. A spare inverter on a tie-low net would
# give 1 and keep the gate closed. The flop toggles: QN drives its cluster's
# buffer, whose output is D, so the loop holds one inversion and its hold
# check gets the buffer's delay. With an inverter in the loop the flop would
# only hold its value. QN stays on its scan chain.
dict for {clock trial} $trials {
    lassign $trial gate enable tie flop buffer
    trial_connect $enable D [[$tie findITerm L] getNet]
    set loop [odb::dbNet_create $block [$flop getName]_loop]
    if {$loop eq "NULL"} {
        error "net [$flop getName]_loop exists"
    }
    trial_connect $buffer A [[$flop findITerm QN] getNet]
    trial_connect $buffer Y $loop
    trial_connect $flop D $loop
}

# TRIAL_PLANT=1 is the bad input of the checks below: a connection left out
# of the edit's list puts the core cluster's second inverter on the flop's
# scan input net, whose wire must then change, and the inverter is swapped
# for a smaller one.
if {[info exists ::env(TRIAL_PLANT)] && $::env(TRIAL_PLANT) eq "1"} {
    lassign [dict get $trials core_clk] - - - flop buffer
    set planted [[$flop findITerm SI] getNet]
    set inverter [inst_of [regsub {_buf$} [$buffer getName] _inv1]]
    $inverter setDoNotTouch 0
    [[$inverter findITerm A] getNet] setDoNotTouch 0
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $planted
    $inverter swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
    puts "planted: [$inverter getName]/A on [$planted getName], cell INVx1_ASAP7_75t_R"
}

# ------------------------------------------------------------------------------
# Routing of the edit
# ------------------------------------------------------------------------------

set edited_nets [lsort -unique $edited_nets]
if {$tool_eco} {
    tool_step eco_route
} else {
    foreach name $edited_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $eco/reports/route_drc.rpt
}

dict for {name status} $placement {
    [$block findInst $name] setPlacementStatus $status
}

# ------------------------------------------------------------------------------
# Wires and cells after the edit
# ------------------------------------------------------------------------------

set wires_after [wires]
set cells_after [cells]

set rerouted {}
set moved {}
dict for {name text} $wires_after {
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $text} {
        continue
    }
    if {$name in $edited_nets} {
        lappend rerouted $name
    } else {
        lappend moved $name
    }
}
set changed_cells {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
        lappend changed_cells $name
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        lappend changed_cells $name
    }
}

# Each violation in the router's report opens with its type. A report with
# text but no such line is not read as clean.
set violations 0
set drc [open $eco/reports/route_drc.rpt]
set drc_text [read $drc]
close $drc
foreach line [split $drc_text \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
if {!$violations && [string trim $drc_text] ne ""} {
    error "no violation read in the router's report $eco/reports/route_drc.rpt"
}

# Every edited net with a load must have a wire.
set unwired {}
foreach name $edited_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unwired $name
    }
}

set report [open $eco/reports/edit.rpt w]
puts $report "nets edited       [llength $edited_nets]"
puts $report "nets rerouted     [llength $rerouted]"
puts $report "other nets moved  [llength $moved]"
puts $report "cells changed     [llength $changed_cells]"
puts $report "router violations $violations"
puts $report "nets left unwired [llength $unwired]"
puts $report ""
puts $report [format "%-40s %s" net "wire"]
foreach name $edited_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    puts $report [format "%-40s %s" $name [expr {$wire eq "NULL" ? "none, [llength [$net getITerms]] pin(s)" \
        : [format "%.2f um" [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]]}]]
}
foreach name $moved {
    puts $report [format "%-40s %s" $name "moved, not in the edit"]
}
foreach name $changed_cells {
    puts $report [format "%-40s %s" $name "cell changed"]
}
foreach name $unwired {
    puts $report [format "%-40s %s" $name "no wire"]
}
close $report

set nets_report [open $eco/reports/edited_nets.rpt w]
puts $nets_report [join $edited_nets \n]
close $nets_report

# ------------------------------------------------------------------------------
# Trial database
# ------------------------------------------------------------------------------

check_placement
check_antennas -report_file $eco/reports/antenna.rpt

write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco/final.v

read_extracted $eco/final.spef {slow fast}
report_trial $eco/reports/trial.rpt
dict for {clock trial} $trials {
    set flop [lindex $trial 3]
    foreach {delay corner} {max slow min fast} {
        report_checks -to [get_pins [$flop getName]/D] -path_delay $delay -corner $corner \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $eco/reports/trial_paths.rpt
    }
}
report_final_timing $eco/reports/final_timing.rpt {slow fast}
report_check_types -max_slew -max_capacitance -violators > $eco/reports/electrical.rpt

# A trial that moved other wires or cells is not metal-only.
if {[llength $moved] || [llength $changed_cells]} {
    error "the edit moved [llength $moved] other net(s) and [llength $changed_cells] cell(s) (reports/edit.rpt)"
}
if {[llength $unwired] || $violations} {
    error "the edit left [llength $unwired] net(s) unwired and $violations router violation(s) (reports/edit.rpt)"
}
