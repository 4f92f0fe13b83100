# ============================================================================
# common.tcl : kit loading and stage hand-over for the layout
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------------
proc read_kit_libraries {corner} {
  foreach file $::env(KIT_LIBS_[string toupper $corner]) {
    read_liberty $file
  }
  if {[info exists ::env(EXTRA_LIBS_[string toupper $corner])]} {
    foreach file $::env(EXTRA_LIBS_[string toupper $corner]) {
      read_liberty $file
    }
  }
}

proc read_kit_views {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach file $::env(KIT_CELL_LEFS) {
    read_lef $file
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach file $::env(EXTRA_LEFS) {
      read_lef $file
    }
  }
}

# A stage starts from the netlist or from the previous stage's database
proc open_stage {corner} {
  read_kit_libraries $corner
  if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
  } else {
    read_kit_views
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
  }
  read_sdc $::env(SDC)
  source $::env(KIT_RC_TCL)
  set_dont_use $::env(KIT_DONT_USE)
  file mkdir $::env(REPORT_DIR)
}

proc close_stage {} {
  file mkdir [file dirname $::env(OUT_DB)]
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Group index of an instance below g_group[n], or -1. The netlist reader
# keeps the brackets of a flattened name escaped.
proc group_of {inst_name} {
  if {[regexp {^g_group\\?\[([0-9]+)\\?\]} $inst_name -> group]} {
    return $group
  }
  return -1
}

# ----------------------------------------------------------------------------
# Units and grids
# ----------------------------------------------------------------------------
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Centre of the routing track of a layer nearest to a coordinate across it
proc track_centre {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set target [to_dbu $coordinate]
  set best [lindex $origins 0]
  foreach origin $origins {
    if {abs($origin - $target) < abs($best - $target)} {
      set best $origin
    }
  }
  return [to_microns $best]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

proc cell_area_um2 {instances} {
  set area 0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $area
}

# Lower edge of the tile's M6 band, from its routing blockage
proc reserved_band_bottom {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set bottom [[$block getDieArea] yMax]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      set bottom [expr {min($bottom, [$box yMin])}]
    }
  }
  return $bottom
}

proc write_figures {file_name figures} {
  set channel [open [file join $::env(REPORT_DIR) $file_name] w]
  foreach {name value} $figures {
    puts $channel [format "%-28s %s" $name $value]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells outside every group (gates without a unit name, buffers of the placer
# and of repair) join the region in which they stand, so that legalization
# keeps them there
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set location [$inst getLocation]
    set x [lindex $location 0]
    set y [lindex $location 1]
    foreach box $boxes {
      lassign $box left bottom right top group
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        break
      }
    }
  }
}

# Timing-driven global placement, electrical repair and legalization, timed
# with the derates of sign-off, then the stage's reports. Buffers that the
# placer adds while cells are still spread out are kept only below the given
# overflow (0 keeps none).
proc place_level {min_layer max_layer clock_min_layer density derate keep_resize} {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late  [expr {1.0 + $derate}]

  global_placement -timing_driven -density $density \
    -keep_resize_below_overflow $keep_resize
  adopt_region_cells

  estimate_parasitics -placement
  repair_design
  adopt_region_cells
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > [file join $::env(REPORT_DIR) place_setup.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $::env(REPORT_DIR) place_electrical.rpt]

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  set cell_area  [cell_area_um2 $cells]
  set macro_area [cell_area_um2 $macros]

  write_figures place.txt [list \
    wns_ps             [format %.1f [sta::worst_slack -max]] \
    tns_ps             [format %.1f [sta::total_negative_slack -max]] \
    standard_cells     [llength $cells] \
    cell_area_um2      [format %.2f $cell_area] \
    macro_area_um2     [format %.2f $macro_area] \
    utilization_pct    [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
}
