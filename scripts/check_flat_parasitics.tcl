# ============================================================================
# check_flat_parasitics.tcl : netlist and estimated SPEF of a layout stage
# ============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
source $::env(RC_TCL)

write_verilog $::env(OUT_NETLIST)
estimate_parasitics -$::env(ESTIMATE) -spef_file $::env(OUT_SPEF)
