# ==============================================================================
# finish_lp.tcl
# Release 2.2: threshold voltage recovery on the routed block, then fill,
# final database and final timing as in finish.tcl
# ==============================================================================

source flow/ixu/setup.tcl

set ::clock_tree_built 1
read_stage route {slow fast}

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Threshold voltage recovery
# ------------------------------------------------------------------------------

# The timing repairs leave SLVT cells on paths with slack to spare. Each of
# them is swapped for its LVT twin, whose layout differs from it only in the
# threshold implant, so that no wire moves. Cells are taken in rounds of
# falling slack (ps, slow corner, on the routed wires), and a swapped cell
# whose slack then falls under the floor gets its SLVT master back. Clock
# gates and every cell on a clock network keep their masters, since a slower
# capture clock costs hold. The stage stops if the worst setup slack at the
# slow corner or the worst hold slack at either corner comes out worse than
# on the routed block.
set vt_rounds_ps      {100 80 60 50 45}
set vt_floor_ps       40.0
set vt_tolerance_ps   0.5

# make lp-check-recovery-bad plants a fault on a copy of the routed block:
# with VT_RECOVERY_PLANT=clock the clock network's cells are swapped too,
# and the stage must stop on the hold slack.
set vt_plant [expr {[info exists ::env(VT_RECOVERY_PLANT)] ? $::env(VT_RECOVERY_PLANT) : ""}]
if {$vt_plant ni {"" clock}} {
    error "vt recovery: unknown planted fault '$vt_plant'"
}

# The routed block's parasitics, written by the route stage from the same
# database. A new extraction here would drop the router's patches from it.
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}

proc worst_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend figures [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        lappend figures [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    }
    return $figures
}

# Worst setup slack at the slow corner over the cell's outputs
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin clocks] ne ""} {
            return 1
        }
    }
    return 0
}

set db    [ord::get_db]
set block [ord::get_db_block]
set before [worst_slacks]

set candidates {}
set kept_clock 0
set kept_fixed 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr slvt
    if {[$inst isDoNotTouch]} {
        incr kept_fixed
        continue
    }
    if {$vt_plant ne "clock" && ([string match ICG* $master] || [on_clock_network $inst])} {
        incr kept_clock
        continue
    }
    if {[$db findMaster [regsub {_SL$} $master _L]] eq "NULL"} {
        error "vt recovery: $master has no LVT twin"
    }
    lappend candidates [list [output_slack $inst] [$inst getName] $master]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

set report [open $build/reports/vt_recovery.rpt w]
puts $report "SLVT cells $slvt: on a clock network $kept_clock, fixed $kept_fixed, candidates [llength $candidates]"
puts $report [format "before: setup %.1f ps, hold %.1f ps (slow); setup %.1f ps, hold %.1f ps (fast)" {*}$before]

set swapped [dict create]
foreach round $vt_rounds_ps {
    set taken 0
    foreach candidate $candidates {
        lassign $candidate slack name master
        if {[dict exists $swapped $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {[output_slack $inst] < $round} {
            continue
        }
        $inst swapMaster [$db findMaster [regsub {_SL$} $master _L]]
        dict set swapped $name $master
        incr taken
    }
    set restored 0
    foreach name [dict keys $swapped] {
        set inst [$block findInst $name]
        if {[output_slack $inst] < $vt_floor_ps} {
            $inst swapMaster [$db findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr restored
        }
    }
    set line [format "round %3d ps: swapped %5d, restored %4d, LVT now %5d; setup %.1f ps, hold %.1f ps (slow); setup %.1f ps, hold %.1f ps (fast)" \
        $round $taken $restored [dict size $swapped] {*}[worst_slacks]]
    puts $report $line
    puts "vt recovery: $line"
}

set after [worst_slacks]
puts $report [format "after: setup %.1f ps, hold %.1f ps (slow); setup %.1f ps, hold %.1f ps (fast)" {*}$after]
puts $report "swapped cells, SLVT master first:"
foreach name [lsort [dict keys $swapped]] {
    puts $report "  $name [dict get $swapped $name]"
}
close $report

# Setup at the fast corner has over 150 ps to spare and is not held.
foreach label {"setup, slow" "hold, slow" "setup, fast" "hold, fast"} old $before new $after {
    if {$label ne "setup, fast" && $new < $old - $vt_tolerance_ps} {
        error [format "vt recovery: worst %s slack fell from %.1f to %.1f ps" $label $old $new]
    }
}

write_stage recover
report_stage_timing $build/reports/recover_timing.rpt

# ------------------------------------------------------------------------------
# Fill, final database and final timing: the steps of finish.tcl
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final.v

read_extracted $build/final.spef {slow fast}

report_final_timing $build/reports/final_timing.rpt {slow fast}
report_clock_skew -digits 1 >> $build/reports/final_timing.rpt
report_design_area >> $build/reports/final_timing.rpt
