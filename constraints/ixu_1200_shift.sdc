# ==============================================================================
# ixu_1200_shift.sdc
# Scan shift constraints of the 1.20 GHz speed grade
# ==============================================================================

# Scan shifts at 100 MHz in every speed grade.
source [file join [file dirname [info script]] ixu_shift.sdc]
