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

# ------------------------------------------------------------------------------
# Useful skew
# ------------------------------------------------------------------------------

# In each lane the paths from stage 3 into stage 4 (the block placement, the
# 4:2 row and the 557-bit add) had the least slack, 3.7 ps in lane 0 of the
# routed block with spares, and those from stage 4 into stage 5 51.7 ps. One
# BUFx12 behind each lane's stage-4 clock gate moves that stage's registers
# later (flow/ixu/clock.tcl). A BUFx4 there drove the gate's leaf buffers in
# 87 ps, and the hold repair that followed put delay cells into the stage-3
# paths (runs/speed-1.rst).
set useful_skew_gates {{g_lane\[[0-9]\]\.u_lane\.g_gate\[4\]\.u_gate\.u_icg}}
set useful_skew_cell  BUFx12_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Release 1.0's pins, each on its layer and rectangle, from release 1.0's
# committed LEF, so that the part is pin-compatible (flow/lib/floorplan.tcl).
# core_clk was placed alone in 1.0, and stays FIXED as it was.
set pin_source_lef   views/ixu.lef
set pin_source_fixed {core_clk}
