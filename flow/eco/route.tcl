# ============================================================================
# route.tcl : ECO detailed routing of the changed nets
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
free_test_ports {scan_en}
set_thread_count $::env(TOP_ROUTE_THREADS)

# The held layers' wires are loaded as they are; the top layer stays the
# top's, since a lower one would route anew every net above it
set drc_report [file join $::env(REPORT_DIR) eco_route_drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER)

set antenna_nets [check_antennas -report_file [file join $::env(REPORT_DIR) eco_route_antenna.rpt]]
close_stage
write_figures eco_route.txt [list \
  router_markers [router_markers $drc_report] antenna_nets $antenna_nets]
if {[router_markers $drc_report] > 0 || $antenna_nets > 0} {
  error "the ECO's routing left [router_markers $drc_report] markers and $antenna_nets antenna nets"
}
