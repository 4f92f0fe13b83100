# ============================================================================
# check_flat_timing.tcl : worst slack across the hierarchy, one corner and mode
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

# ----------------------------------------------------------------------------
# Parasitics, the block's once for each copy
# ----------------------------------------------------------------------------
read_spef $::env(SPEF_TOP)
set copies [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)"]
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(SPEF_BLOCK)
}
puts "BLOCK COPIES [llength $copies]"
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Behind a tree the SDC counts port budgets from the registers' mean clock
# arrival, which it reads once the parasitics are in
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
