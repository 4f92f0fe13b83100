# ============================================================================
# repair.tcl : ECO timing repair with the released cells held in place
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
# Slack before
# ----------------------------------------------------------------------------
annotate_extracted $corners $::env(TOP_RC_RULES) [file join $::env(REPORT_DIR) repair_before.spef]
write_timing_reports repair_before $corners
set before {}
foreach {name value} [corner_figures $corners] {
  lappend before before_repair_$name $value
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Each round repairs on extracted wires, routes what changed with the route
# stage's layers and extracts again
set drc_report [file join $::env(REPORT_DIR) repair_drc.rpt]
file delete -force $drc_report
set route_args [list -output_drc $drc_report \
  -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER)]
set locked [lock_placed_cells]
set repaired [router_options routed_repair $::env(TOP_RC_RULES) \
  $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN) $route_args]
if {$repaired ne "1"} {
  error "this router has no timing repair of a routed layout"
}
unlock_cells $locked

set antenna_nets [check_antennas -report_file [file join $::env(REPORT_DIR) repair_antenna.rpt]]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules"
}

# ----------------------------------------------------------------------------
# Slack after
# ----------------------------------------------------------------------------
close_stage
annotate_extracted $corners $::env(TOP_RC_RULES) [file join $::env(REPORT_DIR) repair_after.spef]
write_timing_reports repair $corners
write_figures repair.txt [concat $before [corner_figures $corners] [layout_figures] \
  [list router_markers [router_markers $drc_report] antenna_nets $antenna_nets]]
