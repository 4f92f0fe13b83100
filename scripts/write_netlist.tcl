# ============================================================================
# write_netlist.tcl : netlist of a layout stage, for the proof
# ============================================================================
read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
