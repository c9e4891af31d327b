# ==============================================================================
# ixu_func.sdc
# Functional mode constraints of the ixu block
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# cfg_clk is divided from core_clk outside the block and rises with every
# second core_clk edge, so both share one origin and their paths are timed.
# The period is 900 ps (1.11 GHz) unless a speed grade's constraints set
# ixu_core_period before reading these.
if {![info exists ::ixu_core_period]} {
    set ::ixu_core_period 900
}
create_clock -name core_clk -period $::ixu_core_period [get_ports core_clk]
create_clock -name cfg_clk  -period [expr {2 * $::ixu_core_period}] [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode. The clock gates' test enable and the
# scan flops' select then pass only their functional paths.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ixu_common.sdc]

# ------------------------------------------------------------------------------
# Traversal links
# ------------------------------------------------------------------------------

set traversal_inputs  [get_ports {trv_ent_valid trv_ent_data[*] trv_ext_valid trv_ext_ray[*] trv_res_ready}]
set traversal_outputs [get_ports {trv_ent_ready trv_ext_ready trv_res_valid trv_res_data[*]}]

set_input_delay  {*}$core_arrival -max 360 $traversal_inputs
set_input_delay  {*}$core_arrival -min 0   $traversal_inputs
set_output_delay {*}$core_arrival -max 360 $traversal_outputs
set_output_delay {*}$core_arrival -min 0   $traversal_outputs

# ------------------------------------------------------------------------------
# Fill request and response
# ------------------------------------------------------------------------------

set fill_inputs  [get_ports {fil_req_ready fil_rsp_valid fil_rsp_data[*]}]
set fill_outputs [get_ports {fil_req_valid fil_req_inst[*] fil_rsp_ready}]

set_input_delay  {*}$core_arrival -max 450 $fill_inputs
set_input_delay  {*}$core_arrival -min 0   $fill_inputs
set_output_delay {*}$core_arrival -max 450 $fill_outputs
set_output_delay {*}$core_arrival -min 0   $fill_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite and configuration reset
# ------------------------------------------------------------------------------

set register_inputs  [concat [get_ports axi_* -filter "direction == input"] [get_ports cfg_rst_n]]
set register_outputs [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$cfg_arrival -max 900 $register_inputs
set_input_delay  {*}$cfg_arrival -min 0   $register_inputs
set_output_delay {*}$cfg_arrival -max 900 $register_outputs
set_output_delay {*}$cfg_arrival -min 0   $register_outputs

# ------------------------------------------------------------------------------
# Core reset and scan
# ------------------------------------------------------------------------------

# Chain 7 holds only cfg_clk registers, so its ends are timed to cfg_clk.
set reset_scan_inputs  [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set reset_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_arrival -max 450 $reset_scan_inputs
set_input_delay  {*}$core_arrival -min 0   $reset_scan_inputs
set_output_delay {*}$core_arrival -max 450 $reset_scan_outputs
set_output_delay {*}$core_arrival -min 0   $reset_scan_outputs

set_input_delay  {*}$cfg_arrival  -max 450 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_arrival  -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_arrival  -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival  -min 0   [get_ports {scan_out[7]}]
