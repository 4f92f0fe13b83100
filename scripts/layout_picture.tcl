# ============================================================================
# layout_picture.tcl : PNG of a placed or routed level
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

read_kit_views
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set style routing
if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) ne ""} {
  set style $::env(PICTURE_STYLE)
}
if {$style ni {routing floorplan}} {
  error "PICTURE_STYLE is $style, not routing or floorplan"
}

# ----------------------------------------------------------------------------
# Floorplan markup
# ----------------------------------------------------------------------------
# Strip of a block that its obstruction on the layer leaves open, in the
# coordinates of the level, or nothing where the layer is covered or free
proc open_band {inst layer} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set edges  {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $layer} {
      lappend edges [$obstruction yMin] [$obstruction yMax]
    }
  }
  if {[llength $edges] == 0} {
    return {}
  }
  set low  [tcl::mathfunc::min {*}$edges]
  set high [tcl::mathfunc::max {*}$edges]
  if {$low > 0} {
    lassign [list 0 $low] bottom top
  } elseif {$high < $height} {
    lassign [list $high $height] bottom top
  } else {
    return {}
  }

  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
  }
  set box [$inst getBBox]
  return [list [$box xMin] [expr {[$box yMin] + $bottom}] [$box xMax] [expr {[$box yMin] + $top}]]
}

# Whether a net is routed on the layer through a point inside one of the boxes
proc wire_enters {net layer boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set current NULL
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_starts} {
      set current [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT && $current eq $layer} {
      lassign [$decoder getPoint] x y
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          return 1
        }
      }
    }
  }
  return 0
}

proc box_centre {box} {
  lassign $box left bottom right top
  return [list [to_microns [expr {($left + $right) / 2}]] [to_microns [expr {($bottom + $top) / 2}]]]
}

if {$style eq "floorplan"} {
  if {![gui::enabled]} {
    error "the floorplan picture needs the viewer started with -gui"
  }
  set band_layer [[$block getTech] findLayer $::env(TILE_RESERVED_LAYER)]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

  # Highlight groups of the viewer and their colours
  set group_upper_lanes   0
  set group_lower_lanes   1
  set group_control       3
  set group_memory        4
  set colour_upper_lanes  "#00ff00"
  set colour_lower_lanes  "#ffff00"
  set colour_control      "#ff00ff"
  set colour_memory       "#ff4040"
  set colour_band         "#00d8ff"
  set colour_label        "#ffffff"

  # Tiles with their bands, memories
  set tiles    {}
  set bands    {}
  set memories {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set band [open_band $inst $band_layer]
    if {$band eq {}} {
      lappend memories $inst
      continue
    }
    lappend tiles $inst
    lappend bands $band
    set upper_row([group_of [$inst getName]]) [expr {[[$inst getBBox] yMin] > $die_middle}]
  }
  if {[llength $tiles] == 0 || [llength $memories] == 0} {
    error "[llength $tiles] tiles with an open $::env(TILE_RESERVED_LAYER) band and [llength $memories] memories found"
  }

  # Band wiring of the top
  set band_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [wire_enters $net $band_layer $bands]} {
      gui::focus_net $net
      incr band_nets
    }
  }
  if {$band_nets == 0} {
    error "no net of the level is routed on $::env(TILE_RESERVED_LAYER) inside a band"
  }

  # The band layer's colour is drawn half transparent, so that the tiles'
  # obstruction on it stays darker than the wiring in the band.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/[$band_layer getName]" visible true
  gui::set_display_controls "Layers/[$band_layer getName]" color ${colour_band}80
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Blockages/Placement" visible false

  # Spine cells by the row of their lane's tile
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set group [$inst getGroup]
    set highlight $group_control
    if {$group ne "NULL" && [regexp {^lane_([0-9]+)$} [$group getName] -> lane]} {
      set highlight [expr {$upper_row($lane) ? $group_upper_lanes : $group_lower_lanes}]
    }
    gui::highlight_inst [$inst getName] $highlight
  }

  # Tile outlines and names
  foreach inst $tiles band $bands {
    gui::selection_add_inst [$inst getName]
    set box  [$inst getBBox]
    set body [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lindex $band 1] == [$box yMin]} {
      lset body 1 [lindex $band 3]
    } else {
      lset body 3 [lindex $band 1]
    }
    add_label -position [box_centre $body] -color $colour_label -size 14 \
      "tile [group_of [$inst getName]]"
  }

  # Memories
  foreach inst $memories {
    gui::highlight_inst [$inst getName] $group_memory
    set box [$inst getBBox]
    add_label -position [box_centre [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \
      -color $colour_label -size 8 "m[group_of [$inst getName]]"
  }

  # Legend below the die
  set strip  [expr {0.1 * [to_microns [$die dy]]}]
  set legend [list \
    "lanes, upper tiles"                      $colour_upper_lanes \
    "lanes, lower tiles"                      $colour_lower_lanes \
    "control and buffers"                     $colour_control \
    "bin memories"                            $colour_memory \
    "$::env(TILE_RESERVED_LAYER) band wiring" $colour_band]
  set step [expr {[to_microns [$die dx]] / ([llength $legend] / 2)}]
  set x    [expr {[to_microns [$die xMin]] + 0.05 * $step}]
  set y    [expr {[to_microns [$die yMin]] - $strip / 2}]
  foreach {text colour} $legend {
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 11 $text
    set x [expr {$x + $step}]
  }
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
# Supply wiring covers the cells, so it stays out of the picture
set options [list \
  -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option [list "Tracks/Non Pref" false]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
} elseif {$style eq "floorplan"} {
  lappend options -area [list \
    [to_microns [$die xMin]] [expr {[to_microns [$die yMin]] - $strip}] \
    [to_microns [$die xMax]] [to_microns [$die yMax]]]
}

# The viewer only warns when it cannot write the image
file delete -force $::env(PICTURE_PNG)
save_image {*}$options $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no image written to $::env(PICTURE_PNG)"
}
