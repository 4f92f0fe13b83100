# ============================================================================
# power.tcl : top power grid from the bumps down to rails and macros
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

open_stage slow
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Tile bands
# ----------------------------------------------------------------------------
# M6 over the tiles belongs to the enqueue and dequeue nets. Blockages over
# the tiles keep the top's M6 straps in the spine and margins while the grid
# is built, and are taken away again before the database is written.
set m6 [[$block getTech] findLayer M6]
set band_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsort_tile"} {
    set box [$inst getBBox]
    lappend band_blockages [odb::dbObstruction_create $block $m6 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 pairs repeat eight times a bump pitch, one pair centred under each
# bump row and column, so that every bump pad covers straps of its own net
set bump_pitch [expr {double($::env(TOP_BUMP_PITCH))}]
proc under_bumps {pitch bump_pitch} {
  return [expr {fmod($bump_pitch / 2.0 - $pitch / 4.0, $pitch)}]
}

define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $::env(TOP_M5_STRAP_WIDTH) \
  -pitch $::env(TOP_M5_STRAP_PITCH) -offset [expr {$::env(TOP_M5_STRAP_PITCH) / 2.0}]
add_pdn_stripe -grid top_grid -layer M6 -width $::env(TOP_M6_STRAP_WIDTH) \
  -pitch $::env(TOP_M6_STRAP_PITCH) -offset [expr {$::env(TOP_M6_STRAP_PITCH) / 4.0}]
add_pdn_stripe -grid top_grid -layer M7 -width $::env(TOP_M7_STRAP_WIDTH) \
  -pitch $::env(TOP_M7_STRAP_PITCH) -offset [expr {$::env(TOP_M7_STRAP_PITCH) / 4.0}]
add_pdn_stripe -grid top_grid -layer M8 -width $::env(TOP_M8_STRAP_WIDTH) \
  -pitch $::env(TOP_M8_STRAP_PITCH) -offset [under_bumps $::env(TOP_M8_STRAP_PITCH) $bump_pitch]
add_pdn_stripe -grid top_grid -layer M9 -width $::env(TOP_M9_STRAP_WIDTH) \
  -pitch $::env(TOP_M9_STRAP_PITCH) -offset [under_bumps $::env(TOP_M9_STRAP_PITCH) $bump_pitch]

# Cut pitches keep the via arrays above M6 at the deck's cut spacing
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch $::env(TOP_M7_M8_CUT_PITCH)
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Tiles: M7 straps land on the tile's M6 supply pins
define_pdn_grid -name tile_grid -macro -cells tsort_tile -grid_over_pg_pins \
  -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078

# Memories: M5 straps across the M4 supply pins, up to the spine's M6
define_pdn_grid -name memory_grid -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid memory_grid -layer M5 -width $::env(TOP_M5_STRAP_WIDTH) \
  -pitch [expr {$::env(TOP_M5_STRAP_PITCH) / 2.0}] -offset 1.0
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}

pdngen

foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bump centres on the checkerboard, VDD where the row and column indices sum
# to an even number, with the feed points on the M9 straps under each pad.
# A bump whose pad covers no strap inside the die feeds nothing.
set pad_half 8.0
set die [$block getDieArea]
set die_width  [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]
set m9 [[$block getTech] findLayer M9]

set channel [open [file join $::env(REPORT_DIR) bumps.txt] w]
puts $channel [format "%-4s %9s %9s  %s" net x_um y_um feed_x_um]
for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
  for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set feeds {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        set strap_x [to_microns [$box xCenter]]
        if {abs($strap_x - $x) <= $pad_half} {
          lappend feeds [format %.3f $strap_x]
        }
      }
    }
    if {[llength $feeds] > 0} {
      puts $channel [format "%-4s %9.3f %9.3f  %s" $net_name $x $y [lsort -unique -real $feeds]]
    }
  }
}
close $channel

close_stage
