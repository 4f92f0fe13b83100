# ============================================================================
# edit.tcl : ECO edits on spare cells and their global routes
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
# Edits
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized: the edits connect spare pins
# alone, and the global routes follow them at the session's end
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set touched {}
foreach net [lsort -unique $eco_touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend touched [$net getName]
  }
}

# The nets that change keep to the layers below the held ones
if {[router_options net_layers $touched $::env(ECO_MIN_LAYER) $::env(ECO_MAX_LAYER)] ne "1"} {
  error "this router cannot keep nets to a range of layers"
}
global_route -end_incremental

foreach name $eco_spares_used {
  [$block findInst $name] setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the cell count"
}
close_stage

set channel [open [file join $::env(REPORT_DIR) eco_nets.txt] w]
puts $channel [join $touched \n]
close $channel
write_figures eco_edit.txt [list \
  spares_used  [llength $eco_spares_used] \
  cells_dead   [llength $eco_dead] \
  nets_touched [llength $touched]]
