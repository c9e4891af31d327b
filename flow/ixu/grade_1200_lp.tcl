# ==============================================================================
# grade_1200_lp.tcl
# Release 2.2 settings over those of the 1.20 GHz grade
# ==============================================================================

source flow/ixu/grade_1200.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Release 2.0's cluster, on a staggered grid that keeps every site of the
# rows within 20 um, along x plus along y, of a full cluster, with 2 um kept
# for legalization. Twelve spare clock gates on core_clk each take the
# spare flops of one region, and one on cfg_clk the two beside the register
# unit.
set spare_reach        20.0
set spare_margin       2.0
set spare_gate_groups  12
set spare_gate_cell    ICGx1_ASAP7_75t_R
set spare_enable_cell  SDFHx1_ASAP7_75t_R
set spare_high_cell    TIEHIx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Reciprocal pipes balanced by branch depth (flow/ixu/clock_lp.tcl)
set balanced_gate_groups {{u_recip0\.g_gate\[[0-9]\]\.u_gate\.u_icg} {u_recip1\.g_gate\[[0-9]\]\.u_gate\.u_icg}}
set balanced_gate_cell   BUFx12_ASAP7_75t_R

