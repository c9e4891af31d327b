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

# Flops that the setup repair of the clock stage may not size to
set clock_stage_flop_dont_use {SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}
