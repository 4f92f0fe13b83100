# ============================================================================
# check_power.tcl : power of one run from its switching activity
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
  foreach copy [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)"] {
    read_spef -path [get_full_name $copy] $::env(SPEF_BLOCK)
  }
  report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_power -digits 6 > $::env(REPORT)

set macros [get_cells -hierarchical -filter "is_memory == 1"]
puts "MACROS [llength $macros]"
if {[llength $macros] > 0} {
  report_power -digits 6 -instances $macros >> $::env(REPORT)
}
