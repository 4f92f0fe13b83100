# ============================================================================
# route.tcl : top detailed route
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
set corners {slow fast}
open_stage $corners
free_test_ports {scan_en}
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_thread_count $::env(TOP_ROUTE_THREADS)

# ----------------------------------------------------------------------------
# Guides and detailed route
# ----------------------------------------------------------------------------
keep_region_below control $::env(TOP_CONTROL_LOW_LAYERS)
# M8 and M9 carry the supply alone
global_route
# Signal wires start on M2, as pin access alone uses M1. An M1 jog across a
# cell's pin finger widens the M1 over the cell's V0 (V0.M1.AUX.3), which the
# router's abstracts do not show.
detailed_route -output_drc [file join $::env(REPORT_DIR) route_drc.rpt] \
  -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER) -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rule, so this finds nothing
# unless the kit changes. A finding then stops the flow here.
set antenna_nets [check_antennas -report_file [file join $::env(REPORT_DIR) route_antenna.rpt]]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules"
}

write_figures route.txt [list \
  router_markers [router_markers [file join $::env(REPORT_DIR) route_drc.rpt]] \
  antenna_nets   $antenna_nets]

close_stage
