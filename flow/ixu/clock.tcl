# ==============================================================================
# clock.tcl
# Clock trees and timing repair behind them
# ==============================================================================

source flow/ixu/setup.tcl

read_stage stitch {slow fast}

set block [ord::get_db_block]

file mkdir $build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform prices clock wire at 51 ohm/um, M5 has 19. Estimating the tree
# on M5 keeps it from being built deeper than the routed wire needs.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]

# The builder puts the root buffer at the middle of its sinks, which for
# core_clk is far below its pin. A buffer beside the pin then drives that
# trunk, so that the port's own driver sees a short wire. It delays every
# sink alike, so the balance of the tree stays.
foreach clock {core_clk cfg_clk} {
    set port [$block findBTerm $clock]
    set box  [$port getBBox]
    set reach 0.0
    foreach iterm [[$port getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - [$box xCenter]) + abs($y - [$box yCenter]))}]
    }
    if {[microns $reach] <= $clock_root_reach} {
        continue
    }
    set x [microns [$box xCenter]]
    set y [expr {[microns [[$block getCoreArea] yMax]] - 1.0}]
    insert_buffer -net $clock -buffer_cell $clock_root_buffer -location [list $x $y] \
        -buffer_name ${clock}_entry -net_name ${clock}_trunk
    puts [format "clock entry: %s buffered at its pin, %.1f um from the root" $clock [microns $reach]]
}

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
report_stage_timing $build/reports/cts_tree_timing.rpt

# ------------------------------------------------------------------------------
# SRAM clock arrival
# ------------------------------------------------------------------------------

# The SRAMs stay on core_clk while the tree is built. The builder gives each
# its own leaf inside the register tree's balance, where a tree of their own
# would clock them well ahead of the registers that feed them. Each SRAM's
# arrival must lie within the spread of the core_clk registers, widened by
# the skew limit.
set earliest 1e30
set latest   -1e30
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
    if {[get_name [get_property $pin clocks]] ne "core_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
}
puts [format "core_clk register arrival: %.1f to %.1f ps" $earliest $latest]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "sram clock: %-32s %.1f ps" [$inst getName] $arrival]
    if {$arrival < $earliest - $clock_max_skew || $arrival > $latest + $clock_max_skew} {
        error [format "[$inst getName] is clocked at %.1f ps, outside the registers' %.1f to %.1f ps" \
            $arrival $earliest $latest]
    }
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The scan flops' SI checks carry no condition on SE, so hold on the chains
# is timed and repaired under the functional constraints as well.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $build/reports/cts_timing.rpt

write_stage cts
