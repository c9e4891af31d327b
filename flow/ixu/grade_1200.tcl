# ==============================================================================
# grade_1200.tcl
# Settings of the 1.20 GHz speed grade (833 ps), over those of setup.tcl
# ==============================================================================

set func_sdc  constraints/ixu_1200_func.sdc
set shift_sdc constraints/ixu_1200_shift.sdc

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# About 1% of the block's cells, as clusters spread evenly over the rows:
# two-input gates, inverters, a buffer, XOR and XNOR, AO22 (a multiplexer with
# the cluster's inverter on its select; the library has no MUX2) and two scan
# flops, with a tie-low cell for their inputs (flow/lib/spares.tcl).
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_cluster {
    nand  NAND2x1_ASAP7_75t_R
    nor   NOR2x1_ASAP7_75t_R
    and   AND2x2_ASAP7_75t_R
    or    OR2x2_ASAP7_75t_R
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    xor   XOR2x2_ASAP7_75t_R
    xnor  XNOR2x2_ASAP7_75t_R
    mux   AO22x1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
}
set spare_clusters 70
