# ==============================================================================
# eco1.tcl
# Release 1.1 ECO: hashed cache set on the routed block
# ==============================================================================

source flow/ixu/setup.tcl

set eco $::env(ECO_DIR)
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
# Uses of the set
# ------------------------------------------------------------------------------

# Registers that hold an instance ID, by the bit of ID[0]
set id_sources {
    entry    {u_intake.entry_data  320}
    stage    {u_xcache.instance_id 0}
    response {u_xcache.response_id 0}
}

# Pins that the set reaches: the address of the tag and matrix macros, the
# sampled valid bit and the valid bits that a fill sets.
set set_endpoints {u_xcache\.u_(tag|mat[0-9])\.u_macro/addr_in|u_xcache\.set_valid[^/]*/D$|u_xcache\.line_valid[^/]*/D$}

set set_uses {
    lookup_address entry    {u_xcache.u_tag.u_macro/addr_in* u_xcache.u_mat*.u_macro/addr_in*}
    lookup_valid   entry    {u_xcache.set_valid$_DFF_P_/D}
    stall_address  stage    {u_xcache.u_tag.u_macro/addr_in* u_xcache.u_mat*.u_macro/addr_in*}
    fill_address   response {u_xcache.u_tag.u_macro/addr_in* u_xcache.u_mat*.u_macro/addr_in*}
    fill_valid     response {u_xcache.line_valid*/D}
}

proc id_register {source bit} {
    lassign [dict get $::id_sources $source] name offset
    return [$::block findInst "$name\[[expr {$offset + $bit}]\]\$_DFF_P_"]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no output"
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Worst slack of a use's paths, from the given ID bytes, at one corner
proc use_slack {use bytes corner delay} {
    lassign [dict get $::set_uses_by_name $use] source ends
    set from {}
    foreach byte $bytes {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend from [string map {[ \\[ ] \\]} [[id_register $source [expr {8 * $byte + $bit}]] getName]]
        }
    }
    set paths [find_timing_paths -from [get_cells $from] -to [get_pins $ends] -path_delay $delay \
        -corner $corner -group_path_count 1]
    set worst 1e30
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set set_uses_by_name {}
foreach {use source ends} $set_uses {
    dict set set_uses_by_name $use [list $source $ends]
}

proc report_uses {file bytes} {
    set report [open $file w]
    puts $report [format "%-16s %14s %14s" use "setup SS (ps)" "hold FF (ps)"]
    foreach use [dict keys $::set_uses_by_name] {
        puts $report [format "%-16s %14.1f %14.1f" $use [use_slack $use $bytes slow max] \
            [use_slack $use $bytes fast min]]
    }
    close $report
}

report_uses $eco/reports/set_uses_before.rpt {0}

# ------------------------------------------------------------------------------
# Loads of ID[7:0] that serve the set
# ------------------------------------------------------------------------------

# Registers and macro pins that a gate reaches. A gate that reaches set
# endpoints alone serves the set. One that reaches other ends as well, such
# as the fill's ID compare, which also steers the fill write, keeps ID[7:0].
proc serves_set {inst} {
    if {[is_register $inst]} {
        return 0
    }
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach gate $front {
            set net [[output_term $gate] getNet]
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set load [$term getInst]
                if {[is_register $load]} {
                    if {![regexp $::set_endpoints "[$load getName]/[[$term getMTerm] getName]"]} {
                        return 0
                    }
                } elseif {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return 1
}

# Load pins on a net, and repeater trees below it, split by what they serve:
# the set alone, or other ends alone. Each comes with its polarity against
# the register's output. A repeater whose loads all serve one side is taken
# as a whole.
proc split_loads {net polarity} {
    set set_side {}
    set other_side {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set load [$term getInst]
        if {[is_repeater $load]} {
            set inverted [expr {$polarity ^ [regexp {^INV} [[$load getMaster] getName]]}]
            lassign [split_loads [[output_term $load] getNet] $inverted] below_set below_other
            if {![llength $below_other]} {
                lappend set_side [list $term $polarity]
            } elseif {![llength $below_set]} {
                lappend other_side [list $term $polarity]
            } else {
                lappend set_side {*}$below_set
                lappend other_side {*}$below_other
            }
        } elseif {[serves_set $load]} {
            lappend set_side [list $term $polarity]
        } else {
            lappend other_side [list $term $polarity]
        }
    }
    return [list $set_side $other_side]
}

proc terms_of_polarity {loads polarity} {
    set terms {}
    foreach load $loads {
        if {[lindex $load 1] == $polarity} {
            lappend terms [lindex $load 0]
        }
    }
    return $terms
}

proc term_names {loads} {
    return [join [lmap load $loads { set term [lindex $load 0]; format "%s/%s" [[$term getInst] getName] [[$term getMTerm] getName] }]]
}

# ------------------------------------------------------------------------------
# Hash gates
# ------------------------------------------------------------------------------

# Every cell of release 1.0 stays where it is. Fillers give way to the new
# cells and are placed again at the end.
set filler_masters [lmap name $filler_cells { [ord::get_db] findMaster $name }]
set frozen_status {}
foreach inst [$block getInsts] {
    if {[lsearch $filler_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}

proc place_beside {inst terms} {
    set x 0
    set y 0
    foreach term $terms {
        set box [[$term getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
    $inst setPlacementStatus PLACED
}

# A net never takes the name of a cell, which netlist readers refuse.
proc new_net {name} {
    return [odb::dbNet_create $::block [regsub {^eco1_} $name eco1_net_]]
}

proc new_cell {name master inputs {net {}}} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$net eq {}} {
        set net [new_net $name]
    }
    foreach pin {A B} source $inputs {
        [$inst findITerm $pin] connect $source
    }
    [$inst findITerm Y] connect $net
    incr ::added
    return $inst
}

proc move_terms {terms net} {
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    incr ::moved [llength $terms]
}

set mix_cell      XOR2x2_ASAP7_75t_SL
set hash_cells    {XOR2x2_ASAP7_75t_SL XNOR2x2_ASAP7_75t_SL}
set inverter_cell INVx1_ASAP7_75t_R

set edit [open $eco/reports/hash_edit.rpt w]
puts $edit [format "%-9s %3s %-6s %4s %5s  %s" source bit side pins cells "moved pins"]
set added 0
set moved 0

follow_edits

foreach source [dict keys $id_sources] {
    for {set bit 0} {$bit < 8} {incr bit} {
        set low    [output_term [id_register $source $bit]]
        set middle [output_term [id_register $source [expr {$bit + 8}]]]
        set high   [output_term [id_register $source [expr {$bit + 16}]]]
        if {[llength [lsort -unique [lmap term [list $low $middle $high] { [$term getMTerm] getName }]]] != 1} {
            error "$source ID\[$bit\]: the three bytes' registers differ in output polarity"
        }
        lassign [split_loads [$low getNet] 0] set_side other_side
        if {![llength $set_side]} {
            error "$source ID\[$bit\] reaches no use of the set"
        }
        set cells_before $added

        # The three outputs have the same polarity, so the mix of the upper
        # bytes is true and a hash takes the polarity of the low bit's net.
        set mix [new_cell eco1_${source}_mix_$bit $mix_cell [list [$middle getNet] [$high getNet]]]
        set mix_net [[$mix findITerm Y] getNet]
        place_beside $mix [list $middle $high]

        if {[llength $other_side] < [llength $set_side]} {
            # Most loads serve the set: the hash drives the register's old
            # net with its repeater tree, and the few other loads move to
            # the register.
            set tree_net [$low getNet]
            set raw_net  [new_net eco1_${source}_id_$bit]
            $low disconnect
            $low connect $raw_net
            set hash [new_cell eco1_${source}_set_$bit [lindex $hash_cells 0] [list $raw_net $mix_net] $tree_net]
            place_beside $hash [list $low]
            move_terms [terms_of_polarity $other_side 0] $raw_net
            set inverted [terms_of_polarity $other_side 1]
            if {[llength $inverted]} {
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] eco1_${source}_id_${bit}_n]
                set inverted_net [new_net eco1_${source}_id_${bit}_n]
                [$inverter findITerm A] connect $raw_net
                [$inverter findITerm Y] connect $inverted_net
                incr added
                place_beside $inverter $inverted
                move_terms $inverted $inverted_net
            }
            set side other
            set loads $other_side
        } else {
            # Few loads serve the set: they move to a hash of their polarity.
            foreach polarity {0 1} {
                set terms [terms_of_polarity $set_side $polarity]
                if {![llength $terms]} {
                    continue
                }
                set hash [new_cell eco1_${source}_set_${bit}_$polarity [lindex $hash_cells $polarity] \
                    [list [$low getNet] $mix_net]]
                place_beside $hash $terms
                move_terms $terms [[$hash findITerm Y] getNet]
            }
            set side set
            set loads $set_side
        }
        puts $edit [format "%-9s %3d %-6s %4d %5d  %s" $source $bit $side [llength $loads] \
            [expr {$added - $cells_before}] [term_names $loads]]
    }
}
close $edit
puts "hash gates: $added cells, $moved load pins moved"

# ------------------------------------------------------------------------------
# Placement and routing of the edit
# ------------------------------------------------------------------------------

set route_args   [list -output_drc $eco/reports/route_drc.rpt]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts "edit routed: $result"

report_final_timing $eco/reports/edit_timing.rpt {slow fast}
report_uses $eco/reports/set_uses_edit.rpt {0 1 2}

# ------------------------------------------------------------------------------
# Repair of the touched paths
# ------------------------------------------------------------------------------

# The 1.0 cells keep their size, so repair buffers the new nets and sizes the
# new cells alone.
set frozen_cells [get_cells -filter "name !~ eco1_*" *]
set_dont_touch $frozen_cells
repair_design
repair_timing -setup -skip_pin_swap

set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts "repair routed: $result"
unset_dont_touch $frozen_cells

global_route -end_incremental

# What buffering leaves is taken from the 1.0 gates on the touched paths by a
# faster threshold voltage, once the routing session is closed. The flavours
# share one footprint, so no cell moves and no wire changes.
set vt_margin 15.0
set vt_rounds 30
set swapped {}
for {set round 0} {$round < $vt_rounds} {incr round} {
    set slack 1e30
    foreach candidate [find_timing_paths -through [get_pins eco1_*/Y] -path_delay max -corner slow \
        -group_path_count 1] {
        if {[get_property $candidate slack] < $slack} {
            set path  $candidate
            set slack [get_property $candidate slack]
        }
    }
    if {$slack >= $vt_margin} {
        break
    }
    set changed 0
    foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq {} || [is_register $inst] || [string match eco1_* [$inst getName]]} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
            continue
        }
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq {}} {
            continue
        }
        $inst swapMaster $faster
        lappend swapped [$inst getName] $name
        incr changed
    }
    puts [format "threshold swap %d: slack %.1f ps, %d cells" $round $slack $changed]
    if {!$changed} {
        break
    }
}
set swaps [open $eco/reports/vt_swaps.rpt w]
foreach {name master} $swapped {
    puts $swaps [format "%-50s %s" $name $master]
}
close $swaps

# ------------------------------------------------------------------------------
# Fill and final database
# ------------------------------------------------------------------------------

dict for {name status} $frozen_status {
    [$block findInst $name] setPlacementStatus $status
}

filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $eco/reports/antenna.rpt

set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen_status [$inst getName]]
        && [lsearch $filler_cells [[$inst getMaster] getName]] < 0} {
        incr new_cells
    }
}
puts "cells added: $new_cells, 1.0 cells on a faster threshold: [expr {[llength $swapped] / 2}]"

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $eco/final.v

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------

read_extracted $eco/final.spef {slow fast}

report_uses $eco/reports/set_uses_after.rpt {0 1 2}
report_final_timing $eco/reports/final_timing.rpt {slow fast}
report_clock_skew -digits 1 >> $eco/reports/final_timing.rpt
report_design_area >> $eco/reports/final_timing.rpt
