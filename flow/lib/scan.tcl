# ==============================================================================
# scan.tcl
# Scan twins of the library's flops
# ==============================================================================

# Name of the scan flop that replaces a flop of this master, empty for cells
# that are no flops. A flop without a twin is an error.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverted drive flavour]} {
        return ""
    }
    set twin SDF${edge}x${drive}_ASAP7_75t_${flavour}
    if {$inverted ne "N" || [[ord::get_db] findMaster $twin] eq "NULL"} {
        error "flop master $master has no scan twin"
    }
    return $twin
}
