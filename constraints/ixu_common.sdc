# ==============================================================================
# ixu_common.sdc
# Uncertainty, port environment and derates of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may arrive up to 20 ps apart at integration, so paths
# between the clocks carry that allowance on top of the clock uncertainty.
set_clock_uncertainty -from core_clk -to cfg_clk  -setup 45
set_clock_uncertainty -from core_clk -to cfg_clk  -hold  28
set_clock_uncertainty -from cfg_clk  -to core_clk -setup 45
set_clock_uncertainty -from cfg_clk  -to core_clk -hold  28

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ------------------------------------------------------------------------------
# Mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival core_clk]
set cfg_arrival  [at_mean_arrival cfg_clk]
