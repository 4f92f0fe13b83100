# ============================================================================
# cts.tcl : top clock trees, timing and hold repair
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set corners {slow fast}
open_stage $corners
free_test_ports {scan_en}
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Clock wires are priced as the upper layers that carry them, not as the
# platform's average clock wire
set_wire_rc -clock -layer $::env(TOP_CLOCK_RC_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# With the spare cells as members of the lane and control groups, the tree
# builder put leaf buffers a median 15 um from their registers, and the
# tree's wire grew from 10,966 to 17,383 um (run spares-cts-1). The spares
# leave their groups while the trees are built and join them again after.
set spare_members {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getGroup] ne "NULL"} {
    lappend spare_members $inst [$inst getGroup]
    [$inst getGroup] removeInst $inst
  }
}
clock_tree_synthesis -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -buf_list $::env(TOP_CTS_BUFFERS) \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER)
foreach {inst group} $spare_members {
  $group addInst $inst
}

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_stage_sdc
free_test_ports {scan_en}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_design

# The scan enable's buffers are sized on estimated wires, and the timing
# repairs that follow then shrink and remove them for area. In run
# reset-repair-1 its routed wires broke the slew limit at up to 475 scan
# enables, which the routed repair could not mend without missing setup.
# Every buffer of the tree is at least BUFx6f, and the tree is kept as it is
# from here on; scan_en is static outside shift, so this costs leakage
# alone.
proc scan_enable_buffers {port_name} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port_name] getNet]]
  set buffers {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $buffers
}

set scan_enable_upsized 0
foreach inst [scan_enable_buffers scan_en] {
  if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
    incr scan_enable_upsized
  }
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
adopt_region_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_reports cts $corners
write_figures cts.txt [concat [corner_figures $corners] [layout_figures] \
  [list scan_enable_upsized $scan_enable_upsized]]

close_stage
