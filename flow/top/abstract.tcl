# ============================================================================
# abstract.tcl : block LEF, timing model and parasitics for chip integration
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

# One session a corner, so that a view never mixes the corners' delays
set corner $::env(CORNER)

open_stage $corner
set ::clock_tree_built 1
read_stage_sdc
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
annotate_extracted $corner $::env(TOP_RC_RULES) [file rootname $::env(OUT_LIB)].spef

write_timing_model -library_name "$::env(LEVEL)_$corner" $::env(OUT_LIB)

if {[info exists ::env(OUT_LEF)] && $::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
