# ==============================================================================
# stitch_lp.tcl
# Release 2.2 spare cells and scan chains by placement
# ==============================================================================

source flow/ixu/setup.tcl

read_stage place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare cells go in after global placement and before the chains are
# stitched, so that the spare flops and the enable flops are stitched like
# every other flop. The grid is drawn on the placed rows.
source flow/lib/spares.tcl
source flow/ixu/spares_lp.tcl

set cluster_width 0.0
foreach name [concat $spare_tie_cell [dict values $spare_cluster]] {
    set cluster_width [expr {$cluster_width + [microns [[[ord::get_db] findMaster $name] getWidth]]}]
}
write_def $build/stitch_rows.def
puts [exec python3 flow/lib/spare_grid.py $build/stitch_rows.def --width $cluster_width \
    --reach $spare_reach --margin $spare_margin --minimum $spare_clusters --groups $spare_gate_groups \
    --output $build/reports/spare_grid.txt]
create_spares_lp $spare_cluster $build/reports/spare_grid.txt

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [[$iterm getInst] getName]
        }
    }
    set flop [list $inst {*}[lmap value [$inst getOrigin] { microns $value }] $gate]
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        core_clk { lappend core_flops $flop }
        cfg_clk  { lappend cfg_flops  $flop }
        default  { error "[$inst getName] is clocked by neither core_clk nor cfg_clk" }
    }
}
puts "stitch: [llength $core_flops] core_clk flops, [llength $cfg_flops] cfg_clk flops"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The core_clk flops fill chains 0 to 6 from west to east in strips of equal
# count, and chain 7 takes the cfg_clk flops alone. Within a chain the flops
# of one clock gate follow each other, from the northmost gate on. Neighbours
# behind different gates sit on different branches of the tree, and each
# such step costs hold buffers in shift.
set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set strip [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set k 0} {$k < $core_chains} {incr k} {
    set members [lrange $core_flops [expr {$k * $strip}] [expr {($k + 1) * $strip - 1}]]
    lappend chains [gate_order $members $scan_band_height]
}
lappend chains [gate_order $cfg_flops $scan_band_height]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# SDFH has only QN, so each flop holds the complement of the one before it.
# The inversion column gives, for each flop, whether it holds the complement
# of the bit that entered scan_in, and the scan_out row the parity of the
# whole chain. Instance names are written as in the netlist, unescaped.
file mkdir $build
set table [open $build/scan_chains.txt w]
puts $table [format "%-6s %-6s %-60s %s" chain order instance inversion]

for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set chain_net [odb::dbNet_create $block "scan_chain${k}_in"]
    port_buffer "scan_in\[$k\]" "scan_in${k}_buffer" [$scan_in getNet] $chain_net

    set order 0
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $chain_net
        puts $table [format "%-6d %-6d %-60s %d" $k $order [string map {\\ {}} [$inst getName]] [expr {$order % 2}]]

        set output [$inst findITerm QN]
        set chain_net [$output getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block "scan_chain${k}_q$order"]
            $output connect $chain_net
        }
        incr order
    }

    # The port's buffer was fed from a tie cell until now.
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$k\] has no buffer of its own"
    }
    [$driver findITerm A] connect $chain_net

    puts $table [format "%-6d %-6d %-60s %d" $k $order "scan_out\[$k\]" [expr {$order % 2}]]
    puts [format "stitch: chain %d, %d flops, parity %d" $k $order [expr {$order % 2}]]
}
close $table

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Case analysis holds scan_en in the functional constraints, which hides its
# net from the repair. It is freed here so that its buffer tree and the new
# chain ends meet slew and load limits.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Every SE pin must hang on scan_en through buffers and pairs of inverters.
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set reached 0
set inverted 0
set cells 0
set depth 0
set widest 0
while {[llength $nets]} {
    incr depth
    set next {}
    foreach entry $nets {
        lassign $entry net parity
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SE"} {
                incr reached
                incr inverted $parity
            } elseif {[string match BUF* $master]} {
                incr cells
                lappend next [list [[$inst findITerm Y] getNet] $parity]
            } elseif {[string match INV* $master] || [string match CKINV* $master]} {
                incr cells
                lappend next [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            } else {
                error "scan_en reaches [$inst getName]/$pin"
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
}
set select_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
        incr select_pins
    }
}
puts "stitch: scan_en reaches $reached of $select_pins SE pins through $cells cells, $depth levels, fanout at most $widest"
if {$reached != $select_pins || $inverted} {
    error "scan_en misses [expr {$select_pins - $reached}] SE pins and reaches $inverted inverted"
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement

report_spares $build/reports/spares.rpt

write_stage stitch
