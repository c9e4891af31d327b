# ==============================================================================
# ixu_shift.sdc
# Scan shift mode constraints of the ixu block
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 100 MHz from one origin.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is on. Every scan flop takes its scan input and every clock gate
# passes its clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ixu_common.sdc]

# ------------------------------------------------------------------------------
# Ports on core_clk
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {trv_* fil_* core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set core_outputs [get_ports {trv_* fil_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]

set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Ports on cfg_clk
# ------------------------------------------------------------------------------

set register_inputs  [get_ports {axi_* cfg_rst_n scan_in[7]} -filter "direction == input"]
set register_outputs [get_ports {axi_* scan_out[7]} -filter "direction == output"]

set_input_delay  {*}$cfg_arrival -max 4000 $register_inputs
set_input_delay  {*}$cfg_arrival -min 0    $register_inputs
set_output_delay {*}$cfg_arrival -max 4000 $register_outputs
set_output_delay {*}$cfg_arrival -min 0    $register_outputs
