# ============================================================================
# place.tcl : tile global placement, repair and legalization
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

open_stage slow
place_level $::env(TILE_MIN_LAYER) $::env(TILE_MAX_LAYER) $::env(TILE_CLOCK_MIN_LAYER) \
  $::env(TILE_PLACE_DENSITY) $::env(TILE_DERATE) $::env(TILE_PLACE_KEEP_RESIZE)
close_stage
