# =============================================================================
# write_netlist.tcl
# Writes the netlist of a stage database
# =============================================================================
read_db $::env(FLOW_IN)
write_verilog $::env(FLOW_NETLIST_OUT)
