# ============================================================================
# common.tcl : kit loading and stage hand-over for the layout
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------------
# One corner is read plainly. Several are defined first and each library is
# read into its own corner.
proc read_kit_libraries {corners} {
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set files $::env(KIT_LIBS_[string toupper $corner])
    if {[info exists ::env(EXTRA_LIBS_[string toupper $corner])]} {
      lappend files {*}$::env(EXTRA_LIBS_[string toupper $corner])
    }
    foreach file $files {
      read_liberty {*}$options $file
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

# A stage starts from the netlist or from the previous stage's database.
# Once a stage has set ::clock_tree_built, the SDC counts port budgets from
# the tree's mean arrival and every clock is propagated.
proc open_stage {corners} {
  read_kit_libraries $corners
  if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
  } else {
    read_kit_views
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
  }
  source $::env(KIT_RC_TCL)
  read_stage_sdc
  set_dont_use $::env(KIT_DONT_USE)
  file mkdir $::env(REPORT_DIR)
}

# Global-route estimates priced from the extraction rules, where the router
# can read them and the level asks for it (ESTIMATE_RULES). The platform's
# layer values put the top's clock leaves up to 100 ps later than extraction
# does. On placement estimates the rules made repair take itself back.
proc estimate_from_rules {} {
  set ::estimates_from_rules 0
  if {[info exists ::env(ESTIMATE_RULES)] && $::env(ESTIMATE_RULES) ne ""} {
    set ::estimates_from_rules [expr {[router_options estimate_rules $::env(ESTIMATE_RULES)] eq "1"}]
  }
}

proc read_stage_sdc {} {
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The layout leaves the test ports free, so that shift paths are timed and
# repaired beside the functional ones and the scan enable gets a buffer tree.
# Sign-off holds them in each mode by case analysis.
proc free_test_ports {ports} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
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
# keeps them there. Spare groups stay in the region that they were made for.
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
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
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
  place_global $min_layer $max_layer $clock_min_layer $density $derate $keep_resize
  place_legalize
}

proc place_global {min_layer max_layer clock_min_layer density derate keep_resize} {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late  [expr {1.0 + $derate}]

  global_placement -timing_driven -density $density \
    -keep_resize_below_overflow $keep_resize
  adopt_region_cells
}

proc place_legalize {} {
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
  write_figures place.txt [layout_figures]
}

# Slack, cell count, area and utilization of the current layout
proc layout_figures {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {![$master isFiller]} {
      lappend cells $inst
    }
  }
  set cell_area  [cell_area_um2 $cells]
  set macro_area [cell_area_um2 $macros]

  return [list \
    wns_ps             [format %.1f [sta::worst_slack -max]] \
    tns_ps             [format %.1f [sta::total_negative_slack -max]] \
    standard_cells     [llength $cells] \
    cell_area_um2      [format %.2f $cell_area] \
    macro_area_um2     [format %.2f $macro_area] \
    utilization_pct    [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
}

# ----------------------------------------------------------------------------
# Clock tree and timing reports
# ----------------------------------------------------------------------------
# Worst setup and hold slack and the failing totals, a pair of rows a corner
proc corner_figures {corners} {
  set figures {}
  foreach corner $corners {
    lappend figures \
      setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]] \
      hold_wns_${corner}_ps  [format %.1f [sta::worst_slack -min -corner $corner]]
  }
  lappend figures \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_tns_ps  [format %.1f [sta::total_negative_slack -min]]
  return $figures
}

# Paths, skew and limits of a stage, one file each, named after the stage
proc write_timing_reports {stage corners} {
  set folder $::env(REPORT_DIR)
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      > [file join $folder ${stage}_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      > [file join $folder ${stage}_hold_$corner.rpt]
  }
  report_clock_skew > [file join $folder ${stage}_skew.rpt]
  report_clock_skew -hold >> [file join $folder ${stage}_skew.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $folder ${stage}_electrical.rpt]
}

# Markers that the router left, from its report
# A metal-only change keeps to M5 and below and holds every wire above, so
# a net that it reroutes or loads must have none there. The control region,
# whose spares serve changes of the register block and port, routes its own
# wires in M5 and below: the router gets no track of the held layers over it.
proc keep_region_below {region_name layers} {
  set region [[ord::get_db_block] findRegion $region_name]
  if {$region eq "NULL"} {
    error "no region $region_name"
  }
  foreach box [$region getBoundaries] {
    set area [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
                   [to_microns [$box xMax]] [to_microns [$box yMax]]]
    foreach layer $layers {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}

proc router_markers {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set channel [open $report_file r]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Extracted parasitics for the timer, read into every corner. The extractor
# hands its result to the timer only through SPEF.
proc annotate_extracted {corners rules spef_file} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef_file
    } else {
      read_spef $spef_file
    }
  }
}

# Whether the layout holds a clock tree: the tree puts a buffer on the net
# of each clock port
proc db_has_clock_tree {} {
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc db_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Router-specific options
# ----------------------------------------------------------------------------
# Options that only one router's commands take come from a hook file of the
# tool integration (PNR_HOOKS). Without it the scripts run without them.
proc router_options {name args} {
  if {[llength [info commands ::hook_$name]] == 0} {
    return {}
  }
  return [::hook_$name {*}$args]
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
