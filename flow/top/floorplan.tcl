# ============================================================================
# floorplan.tcl : top die, tiles, spine memories, pins and regions
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

open_stage slow
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    tsort_tile         { dict set tiles    [group_of [$inst getName]] $inst }
    fakeregfile_128x64 { dict set memories [group_of [$inst getName]] $inst }
  }
}
set groups [llength [dict keys $tiles]]
set columns [expr {$groups / 2}]
if {$groups != 8 || [llength [dict keys $memories]] != 8} {
  error "expected 8 tiles and 8 memories, found $groups and [llength [dict keys $memories]]"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [to_microns [$tile_master getWidth]]
set tile_height [to_microns [$tile_master getHeight]]
set sram_master [[dict get $memories 0] getMaster]
set sram_width  [to_microns [$sram_master getWidth]]
set sram_height [to_microns [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Die from the tile outline
# ----------------------------------------------------------------------------
# Group n sits in column n mod 4, north row for n < 4 and south row above
set channel      $::env(TOP_CHANNEL)
set margin_we    $::env(TOP_MARGIN_WEST_EAST)
set margin_ns    $::env(TOP_MARGIN_NORTH_SOUTH)

# The spine holds the memory with its halos and a band above and below it,
# in whole rows
set row_height [to_microns [[find_site $::env(KIT_SITE)] getHeight]]
set spine_min [expr {$sram_height + 2 * $::env(TOP_MACRO_HALO) + 2 * $::env(TOP_SPINE_BAND)}]
set spine_height [expr {ceil($spine_min / $row_height - 1e-6) * $row_height}]

set die_width  [expr {2 * $margin_we + $columns * $tile_width + ($columns - 1) * $channel}]
set die_height [expr {2 * $margin_ns + 2 * $tile_height + $spine_height}]
set spine_bottom [expr {$margin_ns + $tile_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
set spine_axis   [expr {($spine_bottom + $spine_top) / 2.0}]

initialize_floorplan -site $::env(KIT_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT_TRACKS_TCL)

proc column_left {column} {
  upvar tile_width tile_width channel channel margin_we margin_we
  return [expr {$margin_we + $column * ($tile_width + $channel)}]
}

# ----------------------------------------------------------------------------
# Tiles: north row R0, south row MX, pins facing the spine
# ----------------------------------------------------------------------------
dict for {group inst} $tiles {
  set x [column_left [expr {$group % $columns}]]
  if {$group < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $margin_ns] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Memories: side by side in the middle of each spine column
# ----------------------------------------------------------------------------
# The north lane lies west of its memory (pins west, R0) and the south lane
# east of its memory (pins east, MY)
set sram_gap    $::env(TOP_SRAM_GAP)

# Centred in the spine, with every pin on the centre line of an M4 track
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [to_microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch  [expr {[to_microns [lindex [$m4_grid getGridY] 1]] - $m4_origin}]
set pin_centre {}
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend pin_centre [to_microns [[$mterm getBBox] yCenter]]
  }
}
set pin_centre [tcl::mathfunc::min {*}$pin_centre]
set sram_bottom [expr {$spine_bottom + ($spine_height - $sram_height) / 2.0}]
set sram_bottom [expr {$m4_origin - $pin_centre + \
  round(($sram_bottom + $pin_centre - $m4_origin) / $m4_pitch) * $m4_pitch}]

# A memory's pins are 24 nm M4 squares on its edge, 24 nm from its own M4
# supply stripes. Each pin edge stands midway between two top M5 straps (whose
# centres lie at half a pitch) and midway between two M5 tracks. Of the three
# such places in every 144 nm, the edge takes the one 15 nm past a vertical
# M1/M3 track. With the edge 3 nm past a track instead, the router reached
# 40 % of a mirrored memory's pins by a via from M5 on the pin, whose M4
# patch ran into the supply stripes (run area-trial-1).
set m5_grid [$block findTrackGrid [[$block getTech] findLayer M5]]
set m5_origin [to_microns [lindex [$m5_grid getGridX] 0]]
set m5_pitch  [expr {[to_microns [lindex [$m5_grid getGridX] 1]] - $m5_origin}]
set m3_grid [$block findTrackGrid [[$block getTech] findLayer M3]]
set m3_origin [to_microns [lindex [$m3_grid getGridX] 0]]
set m3_pitch  [expr {[to_microns [lindex [$m3_grid getGridX] 1]] - $m3_origin}]
set strap_pitch $::env(TOP_M5_STRAP_PITCH)
set pin_phase   $::env(TOP_SRAM_PIN_PHASE)

proc pin_edge {edge direction} {
  upvar strap_pitch strap_pitch m5_origin m5_origin m5_pitch m5_pitch
  upvar m3_origin m3_origin m3_pitch m3_pitch pin_phase pin_phase
  if {$direction < 0} {
    set edge [expr {floor($edge / $strap_pitch) * $strap_pitch}]
  } else {
    set edge [expr {ceil($edge / $strap_pitch) * $strap_pitch}]
  }
  set edge [expr {$edge - fmod($edge - $m5_origin, $m5_pitch) + $m5_pitch / 2.0}]
  for {set step 0} {$step < 3} {incr step} {
    set past [expr {fmod($edge - $m3_origin, $m3_pitch)}]
    if {abs($past - $pin_phase) < 0.001} {
      return $edge
    }
    set edge [expr {$edge + $direction * $m5_pitch}]
  }
  error "no memory edge at $pin_phase um past an M3 track"
}

dict for {group inst} $memories {
  set column [expr {$group % $columns}]
  set middle [expr {[column_left $column] + $tile_width / 2.0}]
  if {$group < $columns} {
    set edge [pin_edge [expr {$middle - $sram_gap / 2.0 - $sram_width}] -1]
    place_macro -macro_name [$inst getName] -location [list $edge $sram_bottom] -orientation R0
  } else {
    set edge [pin_edge [expr {$middle + $sram_gap / 2.0 + $sram_width}] 1]
    place_macro -macro_name [$inst getName] -location [list [expr {$edge - $sram_width}] $sram_bottom] \
      -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# The placer keeps the strip in front of a memory's pins free, so that
# every pin keeps room for its vias and the wires that leave it on M4. The
# strip is soft because the row end caps stand in it.
set clearance [to_dbu $::env(TOP_SRAM_PIN_CLEARANCE)]
dict for {group inst} $memories {
  set box [$inst getBBox]
  if {$group < $columns} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [$box yMin] \
      [$box xMin] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
  $strip setSoft
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap rebuilds each flop, and a rebuilt flop belongs to no group, so it
# runs before the regions take their cells.
set scan_flops [swap_scan_flops [port_net scan_en]]

# ----------------------------------------------------------------------------
# Lane and control regions in the spine
# ----------------------------------------------------------------------------
set halo $::env(TOP_MACRO_HALO)
set control_middle [expr {[column_left [expr {$columns / 2}]] - $channel / 2.0}]
set control_left   [expr {$control_middle - $::env(TOP_CONTROL_WIDTH) / 2.0}]
set control_right  [expr {$control_middle + $::env(TOP_CONTROL_WIDTH) / 2.0}]

# Each region carries one group, which holds its cells
proc make_region {name left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
  return [odb::dbGroup_create $region $name]
}

set regions {}
dict for {group memory} $memories {
  set column [expr {$group % $columns}]
  set box [$memory getBBox]
  if {$group < $columns} {
    set left  [column_left $column]
    set right [expr {[to_microns [$box xMin]] - $halo}]
  } else {
    set left  [expr {[to_microns [$box xMax]] + $halo}]
    set right [expr {[column_left $column] + $tile_width}]
  }
  if {$left < $control_right && $right > $control_right} {
    set left $control_right
  }
  if {$right > $control_left && $left < $control_left} {
    set right $control_left
  }
  dict set regions $group [make_region "lane_$group" $left $spine_bottom $right $spine_top]
}
set control_region [make_region control $control_left $spine_bottom $control_right $spine_top]

# The reset fan-out registers of a lane and its tile stand in that lane.
# Registers keep their unit in their names, gates and inferred clock gates
# mostly do not. A gate belongs to the unit whose registers it feeds, so the
# labels spread backwards from the named cells over the nets, a round at a
# time, and then forwards for what feeds no named cell. A gate that feeds a
# lane stays with it, also where the control reads the same signal, so that
# broadcasts and status signals cross the spine once. A gate that feeds
# several lanes (logic that synthesis shared between them) stays unlabelled
# and passes nothing on. Unlabelled cells are placed freely and join the
# region that they land in.
set owner {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [group_of $name]
  if {[[$inst getMaster] isBlock] && $group >= 0} {
    dict set owner $inst $group
  } elseif {[[$inst getMaster] getType] ne "CORE"} {
    continue
  } elseif {[regexp {^g_group\\?\[[0-9]+\\?\][./]u_lane[./]} $name]} {
    dict set owner $inst $group
  } elseif {[regexp {^u_reset[./](lane|tile)_rst_n\\?\[([0-9]+)\\?\]} $name -> kind fanout]} {
    dict set owner $inst $fanout
  } elseif {[regexp {^u_[a-z]+[./]} $name]} {
    dict set owner $inst control
  } else {
    dict set owner $inst {}
  }
}

proc neighbour_labels {inst owner direction} {
  set labels {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {($direction eq "loads") != $output} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$other getIoType] eq [$iterm getIoType]} {
        continue
      }
      if {[dict exists $owner $neighbour] && [dict get $owner $neighbour] ne ""} {
        dict incr labels [dict get $owner $neighbour]
      }
    }
  }
  return $labels
}

set shared {}
foreach direction {loads drivers} {
  for {set round 0} {$round < 12} {incr round} {
    set found {}
    dict for {inst label} $owner {
      if {$label ne "" || [dict exists $shared $inst]} {
        continue
      }
      set labels [neighbour_labels $inst $owner $direction]
      set lanes [dict remove $labels control]
      if {[dict size $lanes] > 1} {
        dict set shared $inst 1
      } elseif {[dict size $lanes] == 1 && $direction eq "loads"} {
        dict set found $inst [lindex [dict keys $lanes] 0]
      } elseif {[dict size $labels] > 0} {
        dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $labels] 0]
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set owner [dict merge $owner $found]
  }
}

set lane_cells 0
set control_cells 0
dict for {inst label} $owner {
  if {[[$inst getMaster] isBlock]} {
    continue
  } elseif {$label eq "control"} {
    $control_region addInst $inst
    incr control_cells
  } elseif {$label ne ""} {
    [dict get $regions $label] addInst $inst
    incr lane_cells
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spread a list of pins evenly between two points of an edge
proc spread_pins {pins layer edge from to} {
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$from + $index * $step}]
    switch -- $edge {
      west  { set location [list 0 [track_centre $layer $along]] }
      east  { set location [list [to_microns [$die xMax]] [track_centre $layer $along]] }
      north { set location [list [track_centre $layer $along] [to_microns [$die yMax]]] }
      south { set location [list [track_centre $layer $along] 0] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location \
      -force_to_die_boundary
  }
}

proc group_pins {prefix group} {
  return [concat "${prefix}_valid\[$group\]" \
    [expr {$prefix eq "enq" ? "enq_ready\[$group\]" : "deq_ready\[$group\]"}] \
    [bus "${prefix}_data" 32 [expr {32 * $group}]]]
}

# Enqueue west and dequeue east, group 0 at the north end, clock on the spine axis
set edge_layer $::env(TOP_PIN_LAYER_WEST_EAST)
set axis_gap 2.0
foreach {prefix edge} {enq west deq east} {
  set north_pins {}
  set south_pins {}
  for {set group 0} {$group < $groups} {incr group} {
    if {$group < $columns} {
      set north_pins [concat [group_pins $prefix $group] $north_pins]
    } else {
      set south_pins [concat [group_pins $prefix $group] $south_pins]
    }
  }
  spread_pins $north_pins $edge_layer $edge \
    [expr {$spine_axis + $axis_gap}] [expr {$die_height - 1.0}]
  spread_pins $south_pins $edge_layer $edge 1.0 [expr {$spine_axis - $axis_gap}]
}
spread_pins {test_mode scan_en clk rst_n} $edge_layer west \
  [expr {$spine_axis - 1.0}] [expr {$spine_axis + 1.0}]

# Register port on the north edge over the central channel
set ahb_pins [concat hclk hrst_n ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  ahb_hready [bus ahb_haddr 12] [bus ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set ahb_span [expr {([llength $ahb_pins] - 1) * $::env(TOP_NORTH_PIN_PITCH)}]
spread_pins $ahb_pins $::env(TOP_PIN_LAYER_NORTH_SOUTH) north \
  [expr {$control_middle - $ahb_span / 2.0}] [expr {$control_middle + $ahb_span / 2.0}]

# Scan pins on the south edge, each column's chains in the gap west of it
set south_pitch $::env(TOP_SOUTH_PIN_PITCH)
for {set column 0} {$column < $columns} {incr column} {
  set pins {}
  foreach group [list $column [expr {$column + $columns}]] {
    set pins [concat $pins [bus scan_in 8 [expr {8 * $group}]] [bus scan_out 8 [expr {8 * $group}]]]
  }
  set middle [expr {$column == 0 ? $margin_we / 2.0 : [column_left $column] - $channel / 2.0}]
  set span [expr {([llength $pins] - 1) * $south_pitch}]
  spread_pins $pins $::env(TOP_PIN_LAYER_NORTH_SOUTH) south \
    [expr {$middle - $span / 2.0}] [expr {$middle + $span / 2.0}]
}
set hclk_chain [expr {8 * $groups}]
set middle [expr {$die_width - $margin_we / 2.0}]
spread_pins [list "scan_in\[$hclk_chain\]" "scan_out\[$hclk_chain\]"] \
  $::env(TOP_PIN_LAYER_NORTH_SOUTH) south \
  [expr {$middle - $south_pitch / 2.0}] [expr {$middle + $south_pitch / 2.0}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master $::env(KIT_TAP_CELL) -endcap_master $::env(KIT_TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# With the end caps in, the strips in front of the memories' pins become
# hard on either side of the end caps, since repair and legalization ignore
# a soft strip and their buffers there left the router spacing violations at
# the pins
foreach strip [$block getBlockages] {
  if {![$strip isSoft]} {
    continue
  }
  set box [$strip getBBox]
  set caps_left [$box xMax]
  set caps_right [$box xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(KIT_TAP_CELL)} {
      continue
    }
    set cap [$inst getBBox]
    if {[$cap xMax] > [$box xMin] && [$cap xMin] < [$box xMax] &&
        [$cap yMax] > [$box yMin] && [$cap yMin] < [$box yMax]} {
      set caps_left [expr {min($caps_left, [$cap xMin])}]
      set caps_right [expr {max($caps_right, [$cap xMax])}]
    }
  }
  if {$caps_left > [$box xMin]} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] $caps_left [$box yMax]
  }
  if {$caps_right < [$box xMax]} {
    odb::dbBlockage_create $block $caps_right [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
write_figures floorplan.txt [list \
  die_width_um     [format %.3f $die_width] \
  die_height_um    [format %.3f $die_height] \
  tile_width_um    [format %.3f $tile_width] \
  tile_height_um   [format %.3f $tile_height] \
  channel_um       [format %.3f $channel] \
  spine_bottom_um  [format %.3f $spine_bottom] \
  spine_top_um     [format %.3f $spine_top] \
  lane_cells       $lane_cells \
  control_cells    $control_cells \
  scan_flops       $scan_flops]

close_stage
