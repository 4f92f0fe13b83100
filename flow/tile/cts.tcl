# ============================================================================
# cts.tcl : tile clock tree, timing and hold repair
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]

set corners {slow fast}
open_stage $corners
free_test_ports {scan_en test_mode}
set_routing_layers -signal $::env(TILE_MIN_LAYER)-$::env(TILE_MAX_LAYER) \
  -clock $::env(TILE_CLOCK_MIN_LAYER)-$::env(TILE_MAX_LAYER)

# Clock wires are priced as the upper layers that carry them, not as the
# platform's average clock wire
set_wire_rc -clock -layer $::env(TILE_CLOCK_RC_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree runs from clk through the tile gate and the entry gates to the
# registers. Its skew is bounded because the insertion loop, from entry to
# neighbouring entry, has no slack to lend.
clock_tree_synthesis -root_buf $::env(TILE_CTS_ROOT_BUFFER) \
  -buf_list $::env(TILE_CTS_BUFFERS) \
  -sink_clustering_size $::env(TILE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CTS_CLUSTER_DIAMETER) \
  {*}[router_options cts_skew_bound $::env(TILE_CTS_MAX_SKEW)]

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_stage_sdc
free_test_ports {scan_en test_mode}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_reports cts $corners
write_figures cts.txt [concat [corner_figures $corners] [layout_figures]]

close_stage
