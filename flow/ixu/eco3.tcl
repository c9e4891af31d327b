# ==============================================================================
# eco3.tcl
# Release 2.3 response valids on release 2.2's spare cells
# ==============================================================================

source flow/ixu/setup.tcl

set eco $::env(ECO_DIR)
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
# Objects of the edit
# ------------------------------------------------------------------------------

proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells match $pattern"
    }
    return [get_full_name $cells]
}

set write_flop [one_cell {u_regs.axi_bvalid*}]
set read_flop  [one_cell {u_regs.axi_rvalid*}]

# The reset pin's net behind its input and hold buffers, where it reaches
# the readies and the reset sampler
set sampler     [$block findInst [one_cell {u_cfg_reset.reset_n*}]]
set reset_net   [[$sampler findITerm D] getNet]
set ready_sinks 0
foreach term [$reset_net getITerms] {
    if {[string match u_regs.* [[$term getInst] getName]]} {
        incr ready_sinks
    }
}
if {$ready_sinks == 0} {
    error "[$reset_net getName] reaches no ready of the register unit"
}

# ------------------------------------------------------------------------------
# Touched paths
# ------------------------------------------------------------------------------

proc worst_slack {from to delay corner} {
    set worst 1e30
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
                      -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc path_groups {} {
    set write_end [get_pins $::write_flop/D]
    set read_end  [get_pins $::read_flop/D]
    return [list \
        "write channel to bvalid" [get_ports {axi_aw* axi_w* axi_bready}] $write_end \
        "read channel to rvalid"  [get_ports {axi_ar* axi_rready}]        $read_end \
        "bvalid to bvalid"        [get_cells $::write_flop]               $write_end \
        "rvalid to rvalid"        [get_cells $::read_flop]                $read_end \
        "cfg reset to bvalid"     [get_ports cfg_rst_n]                   $write_end \
        "cfg reset to rvalid"     [get_ports cfg_rst_n]                   $read_end \
        "bvalid to port"          [get_cells $::write_flop]               [get_ports axi_bvalid] \
        "rvalid to port"          [get_cells $::read_flop]                [get_ports axi_rvalid]]
}

proc report_paths {file} {
    set report [open $file w]
    puts $report [format "%-26s %14s %14s" paths "setup SS (ps)" "hold FF (ps)"]
    foreach {name from to} [path_groups] {
        set setup [worst_slack $from $to max slow]
        set hold  [worst_slack $from $to min fast]
        puts $report [format "%-26s %14s %14s" $name \
            [expr {$setup > 1e29 ? "-" : [format %.1f $setup]}] [expr {$hold > 1e29 ? "-" : [format %.1f $hold]}]]
    }
    close $report
}

report_paths $eco/reports/paths_before.rpt

# ------------------------------------------------------------------------------
# Spare cluster
# ------------------------------------------------------------------------------

# The cluster nearest the two flops gives both gates. Its AO22 serves as the
# second AND2, because its B inputs stay on the cluster's tie-low net.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [centre [$block findInst $write_flop]] write_x write_y
lassign [centre [$block findInst $read_flop]] read_x read_y
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare[0-9]+)_and$} [$inst getName] -> cluster]} {
        continue
    }
    lassign [centre $inst] x y
    set gap [expr {abs($x - $write_x) + abs($y - $write_y) + abs($x - $read_x) + abs($y - $read_y)}]
    if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $cluster]
    }
}
set cluster   [lindex $best 1]
set write_and ${cluster}_and
set read_and  ${cluster}_mux
foreach name [list $write_and $read_and] {
    set inst [$block findInst $name]
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
        error "spare $name is in use"
    }
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# Every cell keeps its place: the spares are wired where they stand.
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

proc eco_net {name} {
    odb::dbNet_create $::block $name
    lappend ::edited_nets $name
}

proc eco_connect {cell pin net_name} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    # The spares and their tie nets are dont_touch until they are used.
    $inst setDoNotTouch 0
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        lappend ::edited_nets [$old getName]
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held
    lappend ::edited_nets $net_name
}

# Each valid's next state through its gate, with the reset pin as the other
# input
set edit_report [open $eco/reports/edit.rpt w]
puts $edit_report [format "%-30s %-22s %-22s %-22s %s" flop gate master "next-state net" "reset net"]
foreach {flop gate a_pin b_pin} [list $write_flop $write_and A B $read_flop $read_and A1 A2] {
    set next_net [[[$block findInst $flop] findITerm D] getNet]
    regexp {axi_[a-z]+} $flop port
    set gated eco3_${port}_next
    eco_net $gated
    eco_connect $gate $a_pin [$next_net getName]
    eco_connect $gate $b_pin [$reset_net getName]
    eco_connect $gate Y $gated
    eco_connect $flop D $gated
    puts $edit_report [format "%-30s %-22s %-22s %-22s %s" $flop $gate \
        [[[$block findInst $gate] getMaster] getName] [$next_net getName] [$reset_net getName]]
}
close $edit_report

set used_report [open $eco/reports/spares_used.rpt w]
foreach name [list $write_and $read_and] {
    puts $used_report "$name [[[$block findInst $name] getMaster] getName]"
}
close $used_report

# ------------------------------------------------------------------------------
# Routing of the edit
# ------------------------------------------------------------------------------

# The edit's nets keep to eco_layers, off M7, whose straps and wires stay
# release 2.2's.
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
# Final database
# ------------------------------------------------------------------------------

check_placement
check_antennas -report_file $eco/reports/antenna.rpt

write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco/final.v

set nets_report [open $eco/reports/edited_nets.rpt w]
puts $nets_report [join $edited_nets \n]
close $nets_report

read_extracted $eco/final.spef {slow fast}
report_paths $eco/reports/paths_after.rpt
report_final_timing $eco/reports/final_timing.rpt {slow fast}
report_clock_skew -digits 1 >> $eco/reports/final_timing.rpt

# Slew and load of the edit's nets, which sign-off limits
report_check_types -max_slew -max_capacitance -violators > $eco/reports/electrical.rpt
