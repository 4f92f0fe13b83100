# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

# Regions of a level: each placement group by its name, and the cells
# outside every group as one region of the given name
proc spare_regions {open_name} {
  set block [ord::get_db_block]
  set regions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? $open_name : [$group getName]}]
    dict lappend regions $region $inst
  }
  return $regions
}

# Root port of a clock pin's net, through buffers, inverters and clock gates
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Centroid of a list of {x y} points, in database units
proc spare_centroid {points} {
  set x_sum 0.0
  set y_sum 0.0
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
  }
  return [list [expr {round($x_sum / [llength $points])}] [expr {round($y_sum / [llength $points])}]]
}

# Leg along the routing axes from a point to the farthest end of the nearest
# group row {left right y}; 1e18 with no group
proc spare_leg {point boxes} {
  lassign $point x y
  set best 1e18
  foreach box $boxes {
    lassign $box left right row_y
    set leg [expr {max($x - $left, $right - $x) + abs($y - $row_y)}]
    if {$leg < $best} {
      set best $leg
    }
  }
  return $best
}

# One group: a tie cell and the listed cells, every signal and clock input
# on the tie's net, in one row centred at x y (legalization spreads it), held
# and added to the region's placement group if it has one. Returns the cells.
proc spare_group_create {prefix x y tie_master cell_list group} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set placed [list $tie]
  set roles {}
  foreach entry $cell_list {
    lassign [split $entry :] role master_name
    dict incr roles $role
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the kit"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${role}_[expr {[dict get $roles $role] - 1}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    lappend placed $inst
  }

  set width 0
  foreach inst $placed {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $placed {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr left [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  return $placed
}

# Groups on a grid over each region, of equal cells no larger than the given
# pitch: one at the centroid of every grid cell that holds at least
# min_cells of the region's cells, and one at the centroid of every sparser
# grid cell that holds a cell beyond reach_um of the groups so far.
# Every input, clock pins too, is tied low and every output left open, so a
# spare draws leakage only; a change connects the pins that it needs.
proc place_spares {open_name pitch_um min_cells reach_um cell_list} {
  set block [ord::get_db_block]
  set pitch [to_dbu $pitch_um]
  set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
  # Legalization moves a group's cells by a few sites: 2 um of the reach is
  # left to it
  set reach [to_dbu [expr {$reach_um - 2.0}]]
  set group_width [$tie_master getWidth]
  foreach entry $cell_list {
    set master [[ord::get_db] findMaster [lindex [split $entry :] 1]]
    if {$master eq "NULL"} {
      error "spare cell $entry is not in the kit"
    }
    incr group_width [$master getWidth]
  }
  set sparse_groups {}
  set figures {}
  set rows {}
  set total_area 0.0
  set total_cells 0
  set total_groups 0

  dict for {region members} [spare_regions $open_name] {
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }

    # Equal grid cells no larger than the pitch
    set columns [expr {max(1, int(ceil(($x_max - $x_min) / double($pitch))))}]
    set rows_of_grid [expr {max(1, int(ceil(($y_max - $y_min) / double($pitch))))}]
    set step_x [expr {max(1.0, ($x_max - $x_min) / double($columns))}]
    set step_y [expr {max(1.0, ($y_max - $y_min) / double($rows_of_grid))}]

    # Grid cells and the clock roots of their flops
    set cells {}
    set clock_counts {}
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set column [expr {min($columns - 1, int(($x - $x_min) / $step_x))}]
      set row [expr {min($rows_of_grid - 1, int(($y - $y_min) / $step_y))}]
      set key $column,$row
      dict lappend cells $key [list $x $y]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [[$inst getMaster] isSequential]} {
        set root [spare_clock_root [$clock_pin getNet]]
        if {$root ne ""} {
          dict incr clock_counts "$key $root"
        }
      }
    }
    set group [$block findGroup $region]

    # A group at the centroid of every grid cell that holds min_cells or
    # more; then, in order, one in every sparser grid cell that holds a cell
    # beyond the reach of each group so far. A group's row counts as the
    # span of its width at its centroid, as the spare check measures it.
    set chosen {}
    set boxes {}
    foreach key [lsort -dictionary [dict keys $cells]] {
      set points [dict get $cells $key]
      if {[llength $points] >= $min_cells} {
        lassign [spare_centroid $points] x y
        lappend chosen $key $x $y
        lappend boxes [list [expr {$x - $group_width / 2}] [expr {$x + $group_width / 2}] $y]
      }
    }
    foreach key [lsort -dictionary [dict keys $cells]] {
      set points [dict get $cells $key]
      if {[llength $points] >= $min_cells} {
        continue
      }
      set worst 0
      foreach point $points {
        set worst [expr {max($worst, [spare_leg $point $boxes])}]
      }
      if {$worst > $reach} {
        lassign [spare_centroid $points] x y
        lappend chosen $key $x $y
        lappend boxes [list [expr {$x - $group_width / 2}] [expr {$x + $group_width / 2}] $y]
        dict incr sparse_groups $region
      }
    }

    set index 0
    foreach {key x y} $chosen {
      set points [dict get $cells $key]

      # The clock that most flops of the grid cell use, for an ECO that
      # takes a spare flop
      set clock ""
      set most 0
      dict for {pair count} $clock_counts {
        lassign $pair cell root
        if {$cell eq $key && $count > $most} {
          set clock $root
          set most $count
        }
      }

      set prefix spare_${region}_g${index}
      set placed [spare_group_create $prefix $x $y $tie_master $cell_list $group]
      foreach inst $placed {
        set total_area [expr {$total_area + [to_microns [[$inst getMaster] getWidth]] * \
          [to_microns [[$inst getMaster] getHeight]]}]
      }

      lappend rows [list $prefix $region [format %.3f [to_microns $x]] [format %.3f [to_microns $y]] \
        [llength $points] [expr {$clock eq "" ? "-" : $clock}] [llength $placed]]
      incr total_cells [llength $placed]
      incr total_groups
      incr index
    }
    lappend figures spare_groups_$region $index
    lappend figures spare_sparse_groups_$region [expr {[dict exists $sparse_groups $region] ? [dict get $sparse_groups $region] : 0}]
  }

  # Supplies of the new cells, by the level's connection rules
  global_connect

  # Group list for the plan, the checks and the ECO
  set channel [open [file join $::env(REPORT_DIR) spares.csv] w]
  puts $channel "group,region,x_um,y_um,region_cells_in_grid_cell,clock,cells"
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel

  write_figures spares.txt [concat [list \
    spare_pitch_um   $pitch_um \
    spare_min_cells  $min_cells \
    spare_reach_um   $reach_um \
    spare_groups     $total_groups \
    spare_cells      $total_cells \
    spare_area_um2   [format %.3f $total_area]] $figures]
}

# ----------------------------------------------------------------------------
# Top-up after repair
# ----------------------------------------------------------------------------
# Repair after placement adds cells and moves buffers, some tens of um, after
# the groups were made. Every logic cell of a region must still lie within
# reach_um (less 2 um for legalization) of one of its region's groups, along
# the routing axes to the group's farthest cell, as the spare check measures
# it. On the same grid as placement, each grid cell that holds a cell beyond
# that gets a group at the centroid of those cells, in order, each new group
# counting for the next. New groups continue each region's numbering and are
# added to spares.csv, whose rows of groups that the layout no longer holds
# are dropped.
proc top_up_spares {open_name pitch_um reach_um cell_list} {
  set block [ord::get_db_block]
  set pitch [to_dbu $pitch_um]
  set reach [to_dbu [expr {$reach_um - 2.0}]]
  set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
  set group_width [$tie_master getWidth]
  foreach entry $cell_list {
    incr group_width [[[ord::get_db] findMaster [lindex [split $entry :] 1]] getWidth]
  }

  # Existing groups: the box of their cells' centres, by region
  set spare_points {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_(.+)_g([0-9]+))_} [$inst getName] -> prefix region index]} {
      dict lappend spare_points [list $region $index] [inst_centre $inst]
    }
  }
  set boxes {}
  set next_index {}
  dict for {key points} $spare_points {
    lassign $key region index
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict lappend boxes $region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                                     [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    if {![dict exists $next_index $region] || [dict get $next_index $region] <= $index} {
      dict set next_index $region [expr {$index + 1}]
    }
  }

  set rows {}
  set added_groups 0
  set added_cells 0
  dict for {region members} [spare_regions $open_name] {
    set region_boxes [expr {[dict exists $boxes $region] ? [dict get $boxes $region] : {}}]
    set index [expr {[dict exists $next_index $region] ? [dict get $next_index $region] : 0}]
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set columns [expr {max(1, int(ceil(($x_max - $x_min) / double($pitch))))}]
    set rows_of_grid [expr {max(1, int(ceil(($y_max - $y_min) / double($pitch))))}]
    set step_x [expr {max(1.0, ($x_max - $x_min) / double($columns))}]
    set step_y [expr {max(1.0, ($y_max - $y_min) / double($rows_of_grid))}]
    set cells {}
    set clock_counts {}
    foreach inst $members {
      lassign [inst_centre $inst] x y
      set key [expr {min($columns - 1, int(($x - $x_min) / $step_x))}],[expr {min($rows_of_grid - 1, int(($y - $y_min) / $step_y))}]
      dict lappend cells $key [list $x $y]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [[$inst getMaster] isSequential]} {
        set root [spare_clock_root [$clock_pin getNet]]
        if {$root ne ""} {
          dict incr clock_counts "$key $root"
        }
      }
    }
    set group [$block findGroup $region]

    foreach key [lsort -dictionary [dict keys $cells]] {
      set far {}
      foreach point [dict get $cells $key] {
        lassign $point x y
        set best 1e18
        foreach box $region_boxes {
          lassign $box left right bottom top
          set best [expr {min($best, max($x - $left, $right - $x) + max($y - $bottom, $top - $y))}]
        }
        if {$best > $reach} {
          lappend far $point
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      lassign [spare_centroid $far] x y
      set clock ""
      set most 0
      dict for {pair count} $clock_counts {
        lassign $pair cell root
        if {$cell eq $key && $count > $most} {
          set clock $root
          set most $count
        }
      }
      set prefix spare_${region}_g${index}
      set placed [spare_group_create $prefix $x $y $tie_master $cell_list $group]
      lappend region_boxes [list [expr {$x - $group_width / 2}] [expr {$x + $group_width / 2}] $y $y]
      lappend rows [list $prefix $region [format %.3f [to_microns $x]] [format %.3f [to_microns $y]] \
        [llength [dict get $cells $key]] [expr {$clock eq "" ? "-" : $clock}] [llength $placed]]
      puts "spare top-up: $prefix at ([format %.2f [to_microns $x]], [format %.2f [to_microns $y]]) um for [llength $far] cells beyond reach"
      incr added_groups
      incr added_cells [llength $placed]
      incr index
    }
  }
  global_connect

  # The group list: rows of groups that the layout holds, then the new ones
  set path [file join $::env(REPORT_DIR) spares.csv]
  set channel [open $path r]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set channel [open $path w]
  puts $channel [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    if {[$block findInst "[lindex [split $line ,] 0]_tie"] ne "NULL"} {
      puts $channel $line
    }
  }
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
  write_figures spares_top_up.txt [list spare_top_up_groups $added_groups spare_top_up_cells $added_cells]
}
