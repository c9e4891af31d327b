# ==============================================================================
# grade_1200.tcl
# Settings of the 1.20 GHz speed grade (833 ps), over those of setup.tcl
# ==============================================================================

set func_sdc  constraints/ixu_1200_func.sdc
set shift_sdc constraints/ixu_1200_shift.sdc
