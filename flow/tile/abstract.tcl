# ============================================================================
# abstract.tcl : tile LEF and timing model for the top
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

# One session a corner, so that a view never mixes the corners' delays.
# A routed tile is timed on extracted wires and through its clock tree, a
# placed one on estimates with an ideal clock.
set corner $::env(CORNER)

open_stage $corner
if {[db_has_clock_tree]} {
  set ::clock_tree_built 1
  read_stage_sdc
}
set_routing_layers -signal $::env(TILE_MIN_LAYER)-$::env(TILE_MAX_LAYER)
if {[db_is_routed]} {
  annotate_extracted $corner $::env(TILE_RC_RULES) [file rootname $::env(OUT_LIB)].spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name "$::env(LEVEL)_$corner" $::env(OUT_LIB)

# ----------------------------------------------------------------------------
# Abstract with the reserved band open
# ----------------------------------------------------------------------------
# Every layer that the tile uses is closed over the whole outline. M6 is then
# cut back to the part below the band, so that the top routes across the band.
proc open_reserved_band {lef_file layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set used [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [to_microns [$die xMin]] [to_microns [$die yMin]] \
    [to_microns [$die xMax]] [to_microns [reserved_band_bottom $layer_name]]]

  set channel [open $lef_file r]
  set text [read $channel]
  close $channel

  set split [string first "\n  OBS" $text]
  set pins [string range $text 0 $split]
  set obstructions [string range $text [expr {$split + 1}] end]
  set pattern "(LAYER $layer_name ;\\s*)RECT\[^;\]*;"
  if {$split < 0 || [regsub $pattern $obstructions "\\1$used" obstructions] != 1} {
    error "no $layer_name obstruction in $lef_file"
  }

  set channel [open $lef_file w]
  puts -nonewline $channel "$pins$obstructions"
  close $channel
}

if {[info exists ::env(OUT_LEF)] && $::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  open_reserved_band $::env(OUT_LEF) $::env(TILE_RESERVED_LAYER)
}
