# ============================================================================
# grt.tcl : top global route and repair on routed estimates
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
estimate_from_rules
free_test_ports {scan_en}
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, where it is cheap to judge
keep_region_below control $::env(TOP_CONTROL_LOW_LAYERS)
global_route -congestion_report_file [file join $::env(REPORT_DIR) grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
write_timing_reports grt_before $corners
set routed_figures [corner_figures $corners]

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
# Timing alone: an electrical repair here took the short M2 and M4 segments
# of the routes for long wires and added some 36,000 buffers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

# Hold buffers on the short dequeue paths spend the setup margin that the
# extracted wires need, so setup is repaired once more behind them
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
adopt_region_cells

# The clock tree's and this stage's repair moved some buffers tens of um from
# where the spare groups were made (run ack-repair-2): a group is added
# wherever a cell now lies beyond the reach
top_up_spares top $::env(TOP_SPARE_PITCH) $::env(SPARE_REACH_UM) $::env(SPARE_CELLS)
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
write_timing_reports grt $corners
set before {}
foreach {name value} $routed_figures {
  lappend before before_repair_$name $value
}
write_figures grt.txt [concat $before [corner_figures $corners] [layout_figures]]

close_stage
