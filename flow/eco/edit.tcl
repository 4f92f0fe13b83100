# ============================================================================
# edit.tcl : ECO edits, placement and routing on the released top
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] lock.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
free_test_ports {scan_en}
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_thread_count $::env(TOP_ROUTE_THREADS)

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Fill goes, and the final stage fills the rows again
remove_fillers
if {[router_options eco_begin] ne "1"} {
  error "this router has no incremental placement and routing of edits"
}
source $::env(ECO_EDITS)
set locked [lock_placed_cells]

# New flops and gates start at the flop whose clock and chain they join, and
# new logic at the centre of its loads, working back from the registers
proc place_near_loads {instances anchors} {
  foreach pair $anchors {
    lassign $pair inst anchor
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
  }
  set pending {}
  foreach inst $instances {
    if {![$inst isPlaced]} {
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set xs {}
      set ys {}
      set waiting 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getIoType] ne "OUTPUT"} {
          continue
        }
        foreach load [$net getITerms] {
          set neighbour [$load getInst]
          if {$neighbour eq $inst || [$load getIoType] ne "INPUT"} {
            continue
          }
          if {![$neighbour isPlaced]} {
            set waiting 1
            continue
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {$waiting || [llength $xs] == 0} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $pending]} {
      error "[llength $left] new cells have no placed load"
    }
    set pending $left
  }
}
place_near_loads $eco_added $eco_anchors

# New cells join the region in which they start, so that legalization keeps
# them beside the lane or the control logic that they serve
adopt_region_cells

# ----------------------------------------------------------------------------
# Placement and routing of what changed
# ----------------------------------------------------------------------------
set drc_report [file join $::env(REPORT_DIR) edit_drc.rpt]
file delete -force $drc_report
set route_args [list -output_drc $drc_report \
  -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER)]
set result [router_options eco_follow $::env(TOP_RC_RULES) $route_args]
if {$result eq ""} {
  error "this router has no incremental placement and routing of edits"
}
puts "ECO placement and routing: $result"
unlock_cells $locked

check_placement -verbose
set antenna_nets [check_antennas -report_file [file join $::env(REPORT_DIR) edit_antenna.rpt]]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules"
}
close_stage

annotate_extracted $corners $::env(TOP_RC_RULES) [file join $::env(REPORT_DIR) edit.spef]
write_timing_reports edit $corners
write_figures edit.txt [concat [corner_figures $corners] [layout_figures] \
  [list router_markers [router_markers $drc_report] antenna_nets $antenna_nets \
        cells_added [llength $eco_added] cells_removed [llength $eco_removed] pins_rewired [llength $eco_rewired]]]
