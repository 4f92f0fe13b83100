# ============================================================================
# pnr_hooks.tcl : options that only laypnr's own commands take
# ============================================================================
# The layout scripts ask for these through router_options; with a router that
# lacks them, this file is left out and the scripts run without them.

# laypnr's tree builder bounds skew with -max_skew (ps)
proc hook_cts_skew_bound {max_skew_ps} {
  return [list -max_skew $max_skew_ps]
}

# laypnr prices placement and global-route estimates from the extraction
# rules once it has read them with set_extraction_rules_file
proc hook_estimate_rules {rules_file} {
  set_extraction_rules_file $rules_file
  return 1
}

# laypnr repairs a routed layout in rounds of extraction, repair and
# detailed route, and takes back a round that ends worse
proc hook_routed_repair {rules_file setup_margin hold_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] -route_args $route_args
  return 1
}

# laypnr's routers keep nets to the layers that set_net_routing gives them
proc hook_net_layers {nets min_layer max_layer} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $min_layer-$max_layer [get_nets $nets]
  }
  return 1
}
