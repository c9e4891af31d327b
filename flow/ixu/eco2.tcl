# ==============================================================================
# eco2.tcl
# Release 2.1 direct-set mode on release 2.0's spare cells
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
# Touched paths
# ------------------------------------------------------------------------------

proc cells_of {pattern first last} {
    set cells {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        set cell [get_cells -quiet [format $pattern $bit]]
        if {![llength $cell]} {
            error "no cell [format $pattern $bit]"
        }
        lappend cells $cell
    }
    return $cells
}

proc worst_slack {from to delay corner} {
    set worst 1e30
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
                      -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set entry_ids    [cells_of {u_intake.entry_data\[%d\]$_DFF_P_} 320 343]
set stage_ids    [cells_of {u_xcache.instance_id\[%d\]$_DFF_P_} 0 23]
set response_ids [cells_of {u_xcache.response_id\[%d\]$_DFF_P_} 0 23]
set set_address  [get_pins u_xcache.u_*.u_macro/addr_in*]
set set_valid    [get_pins {u_xcache.set_valid$_DFF_P_/D}]
set fill_valid   [get_pins u_xcache.line_valid*/D]
set write_ends   [get_pins -of_objects [get_cells {u_regs.control* u_regs.clear_flags* u_regs.invalidate_flag*}] -filter "direction == input && name == D"]
set read_ends    [get_pins {u_regs.axi_rdata*/D}]
set invalidate   [get_pins {u_regs.invalidate$_SDFF_PP0_/D}]
set axi_write    [get_ports {axi_aw* axi_w*}]
set axi_read     [get_ports {axi_ar*}]

# Each group of paths that the edit touches, as from and to lists
proc path_groups {} {
    set groups [list \
        "entry set to macro address"   $::entry_ids    $::set_address \
        "entry set to valid select"    $::entry_ids    $::set_valid \
        "stage set to macro address"   $::stage_ids    $::set_address \
        "fill set to macro address"    $::response_ids $::set_address \
        "fill set to valid bits"       $::response_ids $::fill_valid \
        "stage set to valid bits"      $::stage_ids    $::fill_valid \
        "register write"               $::axi_write    $::write_ends \
        "register read"                $::axi_read     $::read_ends \
        "invalidate"                   [get_cells {u_regs.invalidate_flag* u_regs.invalidate_seen*}] $::invalidate]
    if {[info exists ::mode_cells]} {
        lappend groups \
            "CACHE write"                  $::axi_write    [get_pins $::cache_flop/D] \
            "CACHE read-back"              [get_cells $::cache_flop] $::read_ends \
            "mode to core copy"            [get_cells $::cache_flop] [get_pins $::seen_flop/D] \
            "mode change to invalidate"    [get_cells [list $::cache_flop $::seen_flop]] $::invalidate \
            "core copy to select copies"   [get_cells $::seen_flop] [get_pins [lmap c $::copy_flops { string cat $c /D }]] \
            "select copies to set"         [get_cells $::copy_flops] [concat $::set_address $::set_valid $::fill_valid] \
            "stage set to fill copy"       $::stage_ids    [get_pins [lmap c $::fill_flops { string cat $c /D }]] \
            "fill copy to valid bits"      [get_cells $::fill_flops] $::fill_valid
    }
    return $groups
}

proc report_paths {file} {
    set report [open $file w]
    puts $report [format "%-30s %14s %14s" paths "setup SS (ps)" "hold FF (ps)"]
    foreach {name from to} [path_groups] {
        set setup [worst_slack $from $to max slow]
        set hold  [worst_slack $from $to min fast]
        puts $report [format "%-30s %14s %14s" $name \
            [expr {$setup > 1e29 ? "-" : [format %.1f $setup]}] [expr {$hold > 1e29 ? "-" : [format %.1f $hold]}]]
    }
    close $report
}

report_paths $eco/reports/paths_before.rpt

# Each set bit from its three ID registers, before the edit
proc bit_cells {cells bit} {
    return [list [lindex $cells $bit] [lindex $cells [expr {$bit + 8}]] [lindex $cells [expr {$bit + 16}]]]
}

proc slack_text {from to delay corner} {
    set slack [worst_slack $from $to $delay $corner]
    return [expr {$slack > 1e29 ? "-" : [format %.1f $slack]}]
}

proc report_bits {file} {
    set report [open $file w]
    puts $report [format "%-4s %-22s %9s %9s  %-22s %9s %9s  %-22s %9s %9s" bit \
        "entry to address" "setup" "hold" "entry to valid select" "setup" "hold" "stage to address" "setup" "hold"]
    for {set bit 0} {$bit < 8} {incr bit} {
        set entry [bit_cells $::entry_ids $bit]
        set stage [bit_cells $::stage_ids $bit]
        puts $report [format "%-4d %-22s %9s %9s  %-22s %9s %9s  %-22s %9s %9s" $bit \
            "" [slack_text $entry $::set_address max slow] [slack_text $entry $::set_address min fast] \
            "" [slack_text $entry $::set_valid max slow] [slack_text $entry $::set_valid min fast] \
            "" [slack_text $stage $::set_address max slow] [slack_text $stage $::set_address min fast]]
    }
    puts $report ""
    puts $report [format "%-4s %-22s %9s %9s  %-22s %9s %9s  %-22s %9s %9s" bit "fill to address" "setup" "hold" \
        "fill to valid bits" "setup" "hold" "stage to valid bits" "setup" "hold"]
    for {set bit 0} {$bit < 8} {incr bit} {
        set response [bit_cells $::response_ids $bit]
        set stage [bit_cells $::stage_ids $bit]
        puts $report [format "%-4d %-22s %9s %9s  %-22s %9s %9s  %-22s %9s %9s" $bit \
            "" [slack_text $response $::set_address max slow] [slack_text $response $::set_address min fast] \
            "" [slack_text $response $::fill_valid max slow] [slack_text $response $::fill_valid min fast] \
            "" [slack_text $stage $::fill_valid max slow] [slack_text $stage $::fill_valid min fast]]
    }
    close $report
}

report_bits $eco/reports/bits_before.rpt

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

# Every cell keeps its place: the spares are wired where they stand.
set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}

# The layout tool's own ECO steps, where it has them, place and route the
# edit in one session (tools/); otherwise OpenROAD's incremental routing.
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

source $eco/eco2_edits.tcl

# The CACHE flop takes cfg_clk from the nearest leaf of the cfg_clk tree
set cache_flop $eco_cfg_flop
set cache_inst [$block findInst $cache_flop]
set cache_box  [$cache_inst getBBox]
set best {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_cfg_clk [$net getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set box [[$term getInst] getBBox]
        set gap [expr {abs([$box xMin] - [$cache_box xMin]) + abs([$box yMin] - [$cache_box yMin])}]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap [$net getName]]
        }
    }
}
set cfg_leaf [lindex $best 1]
set leaf_report [open $eco/reports/cfg_leaves.rpt w]
puts $leaf_report "cfg_clk leaf nets by their nearest sink to the CACHE flop $eco_cfg_flop (um)"
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_cfg_clk [$net getName]]} {
        continue
    }
    set nearest 1e9
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        incr sinks
        set box [[$term getInst] getBBox]
        set gap [expr {(abs([$box xMin] - [$cache_box xMin]) + abs([$box yMin] - [$cache_box yMin])) / 1000.0}]
        set nearest [expr {min($nearest, $gap)}]
    }
    lappend leaves [list $nearest [$net getName] $sinks]
}
foreach leaf [lsort -real -index 0 $leaves] {
    puts $leaf_report [format "%-28s %8.2f %4d sinks" [lindex $leaf 1] [lindex $leaf 0] [lindex $leaf 2]]
}
close $leaf_report
set core_leaf [[[$cache_inst findITerm CLK] getNet] getName]
eco_connect $cache_flop CLK $cfg_leaf

# The CACHE flop leaves its core_clk chain for chain 7, which holds the
# cfg_clk flops, beside the nearest pair of that chain.
proc chain_table {file} {
    set rows {}
    set handle [open $file]
    gets $handle header
    while {[gets $handle line] >= 0} {
        if {[llength $line] == 4} {
            lappend rows $line
        }
    }
    close $handle
    return [list $header $rows]
}

lassign [chain_table $build/scan_chains.txt] chain_header chain_rows
set scan_in  [[[$cache_inst findITerm SI] getNet] getName]
set scan_out [[$cache_inst findITerm QN] getNet]
foreach term [$scan_out getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
        set next [[$term getInst] getName]
        eco_connect $next SI $scan_in
    }
}
set best {}
set previous {}
foreach row $chain_rows {
    lassign $row chain order name inversion
    if {$chain != 7 || [string match scan_out* $name]} {
        set previous {}
        continue
    }
    if {$previous ne {}} {
        set box [[$block findInst $name] getBBox]
        set gap [expr {abs([$box xMin] - [$cache_box xMin]) + abs([$box yMin] - [$cache_box yMin])}]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $previous $name]
        }
    }
    set previous $name
}
lassign $best - chain_before chain_after
eco_connect $cache_flop SI [[[[$block findInst $chain_after] findITerm SI] getNet] getName]
eco_connect $chain_after SI [$scan_out getName]

# Chain table of the edit: the flop out of its chain and after chain_before
# in chain 7. Each flop inverts, so the rows behind a change turn over.
set table [open $eco/scan_chains.txt w]
puts $table $chain_header
set from_chain -1
foreach row $chain_rows {
    if {[lindex $row 2] eq $cache_flop} {
        set from_chain [lindex $row 0]
    }
}
set order 0
set current -1
set turned 0
foreach row $chain_rows {
    lassign $row chain - name inversion
    if {$chain != $current} {
        set current $chain
        set order 0
        set turned 0
    }
    if {$name eq $cache_flop} {
        set turned 1
        continue
    }
    puts $table [format "%-6s %-6s %-60s %s" $chain $order $name [expr {$inversion ^ $turned}]]
    incr order
    if {$name eq $chain_before} {
        puts $table [format "%-6s %-6s %-60s %s" $chain $order $cache_flop [expr {$inversion ^ 1}]]
        incr order
        set turned 1
    }
}
close $table

set report [open $eco/reports/clock_move.rpt w]
puts $report "CACHE flop $cache_flop: clock from $core_leaf to $cfg_leaf, scan chain $from_chain to 7 between $chain_before and $chain_after"
close $report

# ------------------------------------------------------------------------------
# Routing of the edit
# ------------------------------------------------------------------------------

# The edit's nets keep to eco_layers, off M7, whose straps and wires stay
# release 2.0's.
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
set mode_cells 1
set seen_flop  $eco_seen_flop
set copy_flops $eco_copy_flops
set fill_flops $eco_fill_flops
report_paths $eco/reports/paths_after.rpt
report_bits $eco/reports/bits_after.rpt
report_final_timing $eco/reports/final_timing.rpt {slow fast}
report_clock_skew -digits 1 >> $eco/reports/final_timing.rpt

# Slew and load of the edit's nets, which sign-off limits
report_check_types -max_slew -max_capacitance -violators > $eco/reports/electrical.rpt
