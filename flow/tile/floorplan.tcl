# ============================================================================
# floorplan.tcl : tile outline, pins, reserved band, taps, scan flops
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

open_stage slow
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline from the synthesized cell area
# ----------------------------------------------------------------------------
set site [find_site $::env(KIT_SITE)]
set site_width  [to_microns [$site getWidth]]
set row_height  [to_microns [$site getHeight]]

set cell_area   [cell_area_um2 [$block getInsts]]
set core_target [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
set aspect      $::env(TILE_ASPECT)

# The outline keeps the aspect ratio on the row and site grid, so the start
# utilization comes out within a row's worth of the target.
set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width  [expr {round($aspect * $core_height / $site_width) * $site_width}]

set margin_spine $::env(TILE_MARGIN_SPINE)
set margin_other $::env(TILE_MARGIN_OTHER)
set die_width    [expr {$core_width + 2 * $margin_other}]
set die_height   [expr {$core_height + $margin_spine + $margin_other}]

initialize_floorplan -site $::env(KIT_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_other $margin_spine \
                   [expr {$margin_other + $core_width}] [expr {$margin_spine + $core_height}]]
source $::env(KIT_TRACKS_TCL)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_enable [port_net scan_en]
set scan_flops  [swap_scan_flops $scan_enable]
set gates_moved [connect_gate_test_enables $scan_enable]

# ----------------------------------------------------------------------------
# Pins on the spine edge, in data-flow order from west to east
# ----------------------------------------------------------------------------
set pin_groups [list \
  [concat ins_valid [bus ins_data 32]] \
  [concat spill_clear out_valid out_pushed [bus out_data 32]] \
  [concat test_mode scan_en [bus scan_in 8] rst_n clk [bus scan_out 8]] \
  [concat head_hold head_credit head_valid [bus head_data 32]] \
  [concat [bus count 8] tile_active]]

set pin_layer $::env(TILE_PIN_LAYER)
set pin_pitch $::env(TILE_PIN_PITCH)
set group_gap [expr {4 * $pin_pitch}]

set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength $group]
}
set pin_span [expr {($pin_count - 1) * $pin_pitch + ([llength $pin_groups] - 1) * $group_gap}]
set x [expr {($die_width - $pin_span) / 2.0}]

set pin_depth [expr {$margin_spine / 2.0}]
foreach group $pin_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer $pin_layer \
      -location [list [track_centre $pin_layer $x] [expr {$pin_depth / 2.0}]] \
      -pin_size [list 0.024 $pin_depth]
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}

# ----------------------------------------------------------------------------
# Reserved M6 band, the third of the tile farthest from the spine
# ----------------------------------------------------------------------------
# The top runs its enqueue and dequeue nets over the tiles in this band
set band_bottom [snap_down [expr {$die_height * (1.0 - $::env(TILE_RESERVED_SHARE))}] 0.064]
set reserved_layer [[$block getTech] findLayer $::env(TILE_RESERVED_LAYER)]
odb::dbObstruction_create $block $reserved_layer \
  0 [to_dbu $band_bottom] [to_dbu $die_width] [to_dbu $die_height]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TILE_TAP_DISTANCE) \
  -tapcell_master $::env(KIT_TAP_CELL) -endcap_master $::env(KIT_TAP_CELL)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
write_figures floorplan.txt [list \
  synth_cell_area_um2 [format %.2f $cell_area] \
  core_width_um       [format %.3f $core_width] \
  core_height_um      [format %.3f $core_height] \
  die_width_um        [format %.3f $die_width] \
  die_height_um       [format %.3f $die_height] \
  utilization_pct     [format %.2f [expr {100.0 * $cell_area / ($core_width * $core_height)}]] \
  scan_flops          $scan_flops \
  gate_enables_moved  $gates_moved \
  band_bottom_um      [format %.3f $band_bottom]]

close_stage
