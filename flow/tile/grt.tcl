# ============================================================================
# grt.tcl : tile global route and repair on routed estimates
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
free_test_ports {scan_en test_mode}
set_routing_layers -signal $::env(TILE_MIN_LAYER)-$::env(TILE_MAX_LAYER) \
  -clock $::env(TILE_CLOCK_MIN_LAYER)-$::env(TILE_MAX_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, where it is cheap to judge
global_route -congestion_report_file [file join $::env(REPORT_DIR) grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
write_timing_reports grt_before $corners
set routed_figures [corner_figures $corners]

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TILE_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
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
