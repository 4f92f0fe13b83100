# ============================================================================
# place.tcl : tile placement, scan chains, port buffers and legalization
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

open_stage slow
free_test_ports {scan_en test_mode}

place_global $::env(TILE_MIN_LAYER) $::env(TILE_MAX_LAYER) $::env(TILE_CLOCK_MIN_LAYER) \
  $::env(TILE_PLACE_DENSITY) $::env(TILE_DERATE) $::env(TILE_PLACE_KEEP_RESIZE)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# One clock domain, so the chains follow the global placement alone. Chain n
# takes the n-th column from the west, which faces its pair of pins.
set chain_count $::env(TILE_SCAN_CHAINS)
set chain_lengths {}
set chain 0
foreach flops [scan_columns [placed_scan_flops] $chain_count] {
  lappend chain_lengths [stitch_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops]
  incr chain
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# After the chains, so that no spare flop joins one
place_spares core $::env(TILE_SPARE_PITCH) $::env(TILE_SPARE_MIN_CELLS) \
  $::env(SPARE_REACH_UM) $::env(SPARE_CELLS)

# ----------------------------------------------------------------------------
# Port buffers, repair and legalization
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
place_legalize

write_figures scan.txt [list \
  chains        $chain_count \
  chain_lengths $chain_lengths]

close_stage
