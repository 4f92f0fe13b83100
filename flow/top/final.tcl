# ============================================================================
# final.tcl : top fill, final database and extracted timing
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
free_test_ports {scan_en}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every gap in the rows is filled, decoupling cells first, and the taps stay
filler_placement $::env(TOP_FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches
close_stage

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
annotate_extracted $corners $::env(TOP_RC_RULES) [file rootname $::env(OUT_DB)].spef
write_timing_reports final $corners
write_figures final.txt [concat [corner_figures $corners] [layout_figures]]
