# ============================================================================
# check_power.tcl : power of one run from its switching activity
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
  foreach copy [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)"] {
    read_spef -path [get_full_name $copy] $::env(SPEF_BLOCK)
  }
  report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_power -digits 6 > $::env(REPORT)

set macros [get_cells -hierarchical -filter "is_memory == 1"]
puts "MACROS [llength $macros]"
if {[llength $macros] > 0} {
  report_power -digits 6 -instances $macros >> $::env(REPORT)
}

# ----------------------------------------------------------------------------
# Breakdown by level
# ----------------------------------------------------------------------------
puts "ACTIVITY ANNOTATION BEGIN"
report_activity_annotation -report_unannotated
puts "ACTIVITY ANNOTATION END"

report_power -digits 9 -format json > $::env(GROUPS_JSON)

foreach block $::env(BLOCKS) {
  foreach copy [get_cells -hierarchical -filter "ref_name == $block"] {
    puts "BLOCK COPY [get_full_name $copy]"
  }
}

# Fill, tap and decap cells have no signal pins and no power view
set leaves {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
    lappend leaves $cell
  }
}

# A cell counts as clock network when every output carries a clock, which
# is how report_power fills its clock group
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set name [get_full_name [get_property $pin instance]]
  if {[llength [get_property $pin clocks]] == 0} {
    set data_output($name) 1
  } else {
    set clock_output($name) 1
  }
}
set clock_cells {}
foreach cell $leaves {
  set name [get_full_name $cell]
  if {[info exists clock_output($name)] && ![info exists data_output($name)]} {
    lappend clock_cells $cell
  }
}
puts "CELLS [llength $leaves] CLOCK CELLS [llength $clock_cells]"

# No cells give an empty list
foreach {cells file} [list $leaves $::env(CELLS_JSON) $clock_cells $::env(CLOCK_JSON)] {
  if {[llength $cells] > 0} {
    report_power -digits 9 -format json -instances $cells > $file
  } else {
    set handle [open $file w]
    puts $handle {[]}
    close $handle
  }
}
