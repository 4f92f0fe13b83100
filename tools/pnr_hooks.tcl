# ============================================================================
# pnr_hooks.tcl : options that only laypnr's own commands take
# ============================================================================
# The layout scripts ask for these through router_options; with a router that
# lacks them, this file is left out and the scripts run without them.

# laypnr's tree builder bounds skew with -max_skew (ps)
proc hook_cts_skew_bound {max_skew_ps} {
  return [list -max_skew $max_skew_ps]
}
