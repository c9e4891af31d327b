# ==============================================================================
# scan.tcl
# Swap of every flop for its scan twin
# ==============================================================================

source flow/ixu/setup.tcl

read_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and flavour,
# with its select on scan_en. Scan inputs stay open until the chains are
# stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

puts "scan: $swapped flops swapped"

write_stage scan
