# ============================================================================
# place.tcl : top global placement, repair and legalization
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

open_stage slow
place_level $::env(TOP_MIN_LAYER) $::env(TOP_MAX_LAYER) $::env(TOP_CLOCK_MIN_LAYER) \
  $::env(TOP_PLACE_DENSITY) $::env(TOP_DERATE) $::env(TOP_PLACE_KEEP_RESIZE)
close_stage
