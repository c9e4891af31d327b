# ==============================================================================
# write_netlist.tcl
# Netlist of a layout database
# ==============================================================================

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_VERILOG)
