# ============================================================================
# lock.tcl : hold the released cells in place during ECO steps
# ============================================================================
# Every standard cell placed at the start of a step is fixed while the step
# places and repairs, so that only the cells that it adds find places, in
# the gaps that fill left. The step ends with them placed as before.
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  set block [ord::get_db_block]
  set gone 0
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$gone > 0} {
    puts "ECO: $gone fixed cells were removed by the step"
  }
  return $gone
}
