# ==============================================================================
# clock_lp.tcl
# Release 2.2 clock trees and timing repair behind them
# ==============================================================================

source flow/ixu/setup.tcl

read_stage stitch {slow fast}

set block [ord::get_db_block]

file mkdir $build/reports

# Latest arrival at each register of a clock, or earliest with early 1.
proc register_arrivals {clock {early 0}} {
    set property [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            lappend arrivals [get_property $pin $property]
        }
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform prices clock wire at 51 ohm/um, M5 has 19. Estimating the tree
# on M5 keeps it from being built deeper than the routed wire needs.
set_wire_rc -clock -layer M5

# The spare gates and their enable flops keep their smallest size, since the
# gates never open in function and their clock pins toggle in every window.
foreach inst [$block getInsts] {
    if {[regexp {^spare_gate(\d+|_cfg)(_enable)?$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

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

# ------------------------------------------------------------------------------
# cfg_clk balance
# ------------------------------------------------------------------------------

# cfg_clk comes from the same origin as core_clk, but its tree of 50 flops is
# half as deep, so its registers were clocked about 110 ps (FF) before those
# of core_clk, and every path from cfg_clk into core_clk needed that much hold
# delay. Buffers at the cfg_clk pin bring its mean arrival to that of
# core_clk.
set cfg_pin [[$block findBTerm cfg_clk] getBBox]
set cfg_location [list [microns [$cfg_pin xCenter]] [expr {[microns [[$block getCoreArea] yMax]] - 1.0}]]
for {set count 0} {$count <= $clock_balance_limit} {incr count} {
    set gap [expr {[mean [register_arrivals core_clk 1]] - [mean [register_arrivals cfg_clk 1]]}]
    puts [format "cfg_clk balance: %d buffers, %.1f ps ahead of core_clk at the fast corner" $count $gap]
    if {$gap < $clock_balance_step / 2} {
        break
    }
    if {$count == $clock_balance_limit} {
        error [format "cfg_clk is still %.1f ps ahead of core_clk after %d buffers" $gap $count]
    }
    insert_buffer -net cfg_clk -buffer_cell $clock_balance_buffer -location $cfg_location \
        -buffer_name cfg_clk_delay$count -net_name cfg_clk_delay$count
    estimate_parasitics -placement
}

report_stage_timing $build/reports/cts_tree_timing.rpt

# ------------------------------------------------------------------------------
# SRAM clock arrival
# ------------------------------------------------------------------------------

# The SRAMs stay on core_clk while the tree is built. The builder gives each
# its own leaf inside the register tree's balance, where a tree of their own
# would clock them well ahead of the registers that feed them. Each SRAM's
# arrival must lie within the spread of the core_clk registers, widened by
# the skew limit.
set arrivals [lsort -real [register_arrivals core_clk]]
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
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
# Useful skew
# ------------------------------------------------------------------------------

# A grade may delay the gated clock of named clock gates by one buffer at the
# gate's output, which moves every register behind the gate later alike. Hold
# is repaired on global routes, and the fast corner's hold is reported here.
if {[info exists useful_skew_gates]} {
    set delayed 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set matched 0
        foreach pattern $useful_skew_gates {
            if {[regexp "^${pattern}\$" $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        set tag [regsub -all {[^A-Za-z0-9]+} $name _]
        insert_buffer -net [$net getName] -buffer_cell $useful_skew_cell \
            -buffer_name ${tag}_skew -net_name ${tag}_skew
        puts "useful skew: [$net getName] delayed by one $useful_skew_cell"
        incr delayed
    }
    if {!$delayed} {
        error "useful skew: no clock gate matches $useful_skew_gates"
    }
    estimate_parasitics -placement
    puts [format "useful skew: worst hold %.1f ps, worst setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is left to the repair on global routes. Setup repair here may not
# size flops beyond x2: it had taken 1,400 flops to x3 and x4, 2.5 mW more at
# full load than the tree saved. The repair on global routes may still size
# the few that it needs.
set_dont_use $clock_stage_flop_dont_use
repair_timing -setup
unset_dont_use $clock_stage_flop_dont_use

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing $build/reports/cts_timing.rpt

write_stage cts
