# ============================================================================
# final.tcl : ECO final database and extracted timing
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
free_test_ports {scan_en}

# Fill and taps stay as the base placed them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
close_stage

annotate_extracted $corners $::env(TOP_RC_RULES) [file rootname $::env(OUT_DB)].spef
write_timing_reports eco_final $corners
write_figures eco_final.txt [concat [corner_figures $corners] [layout_figures]]
