# ============================================================================
# place.tcl : top placement, scan chains, timing repair and legalization
# ============================================================================
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

open_stage slow
free_test_ports {scan_en}

place_global $::env(TOP_MIN_LAYER) $::env(TOP_MAX_LAYER) $::env(TOP_CLOCK_MIN_LAYER) \
  $::env(TOP_PLACE_DENSITY) $::env(TOP_DERATE) $::env(TOP_PLACE_KEEP_RESIZE)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain 8n+k enters tile n on its chain k and leaves the tile into flops of
# lane n. Flops of the control join the lane nearest to them, and the
# register port's flops form chain 64 on hclk.
set block [ord::get_db_block]
set scan_enable [port_net scan_en]
set gate_enables [connect_gate_test_enables $scan_enable]

set lane_middles {}
foreach region [$block getRegions] {
  if {[regexp {^lane_([0-9]+)$} [$region getName] -> group]} {
    set box [lindex [$region getBoundaries] 0]
    dict set lane_middles $group [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc nearest_lane {x lane_middles} {
  set best ""
  dict for {group middle} $lane_middles {
    if {$best eq "" || abs($x - $middle) < abs($x - [dict get $lane_middles $best])} {
      set best $group
    }
  }
  return $best
}

set fabric_flops {}
set lane_flops {}
foreach flop [placed_scan_flops] {
  lassign $flop name x y
  set inst [$block findInst $name]
  if {[string match u_ahb* $name]} {
    lappend fabric_flops $flop
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {^lane_([0-9]+)$} [$group getName] -> lane]} {
    dict lappend lane_flops $lane $flop
  } else {
    dict lappend lane_flops [nearest_lane $x $lane_middles] $flop
  }
}

# Like stitch_scan_chain, but the chain starts at the net of a tile's scan
# output pin, which the netlist leaves open.
proc stitch_after_tile {tile chain scan_out_port flop_names} {
  set block [ord::get_db_block]
  set pin [$tile findITerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$tile getName]_scan_out_$chain"]
    $pin connect $net
  }
  set previous $net
  foreach name $flop_names {
    set shift_in [[$block findInst $name] findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }

  set port [$block findBTerm $scan_out_port]
  set old_net [$port getNet]
  foreach term [$old_net getITerms] {
    set inst [$term getInst]
    set feed [$inst findITerm A]
    set tie_net [expr {$feed eq "NULL" ? "NULL" : [$feed getNet]}]
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} {
      remove_dead_ties $tie_net
    }
  }
  $port disconnect
  odb::dbNet_destroy $old_net
  $port connect $previous
  return [llength $flop_names]
}

set tile_chains 8
set chain_lengths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsort_tile"} {
    continue
  }
  set group [group_of [$inst getName]]
  set chain 0
  foreach flops [scan_columns [dict get $lane_flops $group] $tile_chains] {
    set port "scan_out\[[expr {$tile_chains * $group + $chain}]\]"
    dict set chain_lengths [expr {$tile_chains * $group + $chain}] \
      [stitch_after_tile $inst $chain $port $flops]
    incr chain
  }
}

set fabric_chain [expr {$tile_chains * [dict size $lane_middles]}]
dict set chain_lengths $fabric_chain [stitch_scan_chain "scan_in\[$fabric_chain\]" \
  "scan_out\[$fabric_chain\]" [lindex [scan_columns $fabric_flops 1] 0]]

# ----------------------------------------------------------------------------
# Port buffers and repeaters
# ----------------------------------------------------------------------------
# test_mode is freed for the buffers alone, since its net spans all eight
# tiles. Its paths through the reset bypasses are timed by the shift mode's
# budgets at sign-off, so timing repair sees it at its functional value.
free_test_ports {test_mode}
buffer_ports -inputs -outputs

# An enqueue or dequeue net crosses every tile column between its edge and
# its lane in the tiles' reserved M6 band, with a repeater in each channel
# that it passes. The repeaters and the wires between them are held, since
# repair would otherwise buffer these wires as the average wire of placement
# every 40 um, where no row lies over a tile.
set repeater $::env(TOP_PORT_REPEATER)
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsort_tile"} {
    dict set tiles [group_of [$inst getName]] $inst
  }
}
set columns [expr {[dict size $tiles] / 2}]

# Band above the tile's M6 obstruction, in the tile's own outline
set tile_master [[dict get $tiles 0] getMaster]
set band_start 0
foreach obstruction [$tile_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M6"} {
    set band_start [expr {max($band_start, [$obstruction yMax])}]
  }
}
set band_height [expr {[$tile_master getHeight] - $band_start}]

# Channel k lies between tile columns k-1 and k
proc channel_middle {tiles column} {
  set west [[dict get $tiles [expr {$column - 1}]] getBBox]
  set east [[dict get $tiles $column] getBBox]
  return [expr {([$west xMax] + [$east xMin]) / 2}]
}

# Bands of the north row (R0, band at the top) and south row (MX, at the bottom)
set north_box [[dict get $tiles 0] getBBox]
set south_box [[dict get $tiles $columns] getBBox]
dict set band_bottom north [expr {[$north_box yMax] - $band_height}]
dict set band_bottom south [$south_box yMin]

# Enqueue isolation at the pins. Each AND gate leaves its lane's region for
# a place beside the port buffer that feeds it, so that a held bit leaves
# the whole way to the lane still.
set isolation_cells {}
foreach port [$block getBTerms] {
  if {![regexp {^enq_data\[[0-9]+\]$} [$port getName]]} {
    continue
  }
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$term getInst]
    set output [$inst findITerm Y]
    if {$inst eq $buffer || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[string match {*u_enq_isolation.data_out*} [[$output getNet] getName]]} {
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      lassign [$buffer getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set isolation_cells [$inst getName] [$port getName]
    }
  }
}

# Nets of each port bit on the far side of its port buffer, or of its
# isolation gate, with the channels that they pass from the edge towards the
# lane
set chains {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(enq|deq)_(valid|ready|data)\[([0-9]+)\]$} $name -> side kind bit]} {
    continue
  }
  set group [expr {$kind eq "data" ? $bit / 32 : $bit}]
  set column [expr {$group % $columns}]
  set row [expr {$group < $columns ? "north" : "south"}]
  if {$side eq "enq"} {
    set passed [lrange {1 2 3} 0 [expr {$column - 1}]]
  } else {
    set passed [lreverse [lrange {1 2 3} $column end]]
  }
  if {[llength $passed] == 0} {
    continue
  }
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set inbound [expr {[$port getIoType] eq "INPUT"}]
  set far_net [[$buffer findITerm [expr {$inbound ? "Y" : "A"}]] getNet]
  if {$inbound && $side eq "enq" && $kind eq "data"} {
    foreach term [$far_net getITerms] {
      if {[dict exists $isolation_cells [[$term getInst] getName]]} {
        set far_net [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  lappend chains [list $far_net [$buffer findITerm A] $inbound $row $passed]
}

# Evenly over the band's height, a column of repeaters in each channel
set counts {}
foreach chain $chains {
  lassign $chain far_net load inbound row passed
  foreach channel $passed {
    dict incr counts $row,$channel
  }
}
set placed {}
set held_nets {}
set repeaters {}
foreach chain $chains {
  lassign $chain net load inbound row passed
  # An inbound repeater takes every load of the net and goes in between the
  # driver and the repeater placed before, so the one next to the lane goes
  # in first. An outbound repeater takes only the repeater or port buffer
  # placed before, and the lane's own loads stay on its register.
  set order [expr {$inbound ? [lreverse $passed] : $passed}]
  set chain_buffers {}
  foreach channel $order {
    dict incr placed $row,$channel
    set index [dict get $placed $row,$channel]
    set x [to_microns [channel_middle $tiles $channel]]
    set y [expr {[to_microns [dict get $band_bottom $row]] + \
      ($index - 0.5) * [to_microns $band_height] / [dict get $counts $row,$channel]}]
    if {$inbound} {
      set inst [insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_repeater -net_name port_wire]
    } else {
      set inst [insert_buffer -buffer_cell $repeater \
        -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
        -location [list $x $y] -buffer_name port_repeater -net_name port_wire]
    }
    set inst [$block findInst [get_full_name $inst]]
    lappend chain_buffers $inst
    set net [[$inst findITerm A] getNet]
    set load [$inst findITerm A]
  }

  # The repeaters of an enqueue valid took its isolation gates along, which
  # go back onto the net at the pins
  if {$inbound && [llength $chain_buffers] > 0} {
    set pin_net [[[lindex $chain_buffers end] findITerm A] getNet]
    set lane_net [[[lindex $chain_buffers 0] findITerm Y] getNet]
    foreach term [$lane_net getITerms] {
      if {[dict exists $isolation_cells [[$term getInst] getName]] && [$term isInputSignal]} {
        $term disconnect
        $term connect $pin_net
      }
    }
  }
  lappend repeaters {*}$chain_buffers

  # Every wire of the chain is held but the one at the lane
  set lane_buffer [lindex $chain_buffers [expr {$inbound ? 0 : "end"}]]
  set lane_net [[$lane_buffer findITerm [expr {$inbound ? "Y" : "A"}]] getNet]
  foreach inst $chain_buffers {
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne $lane_net} {
        dict set held_nets [$net getName] 1
      }
    }
  }
}
foreach inst $repeaters {
  $inst setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Port reset gates
# ----------------------------------------------------------------------------
# The synchronized core reset closes enq_ready and deq_valid through a gate
# in each lane. Its net runs from the synchronizer in the control region to
# sixteen gates along the spine, where buffering for slew alone can take it
# back and forth across the die. Each lane's gates get a buffer of their own,
# and the lane buffers form a chain each way from the control region,
# nearest lane first. Buffers and the nets that they drive are held.

# The port that a net reaches, through buffers only, or ""
proc port_behind {net depth} {
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  if {$depth == 0} {
    return ""
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [port_behind [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    if {$name ne ""} {
      return $name
    }
  }
  return ""
}

set reset_net [[[$block findInst u_reset.u_core_sync.u_bypass] findITerm Y] getNet]
set gate_pins {}
foreach term [$reset_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set inst [$term getInst]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[regexp {^(enq_ready|deq_valid)\[([0-9]+)\]$} [port_behind [$output getNet] 12] -> kind lane]} {
    dict lappend gate_pins $lane "[$inst getName]/[[$term getMTerm] getName]"
  }
}
if {[dict size $gate_pins] != 8 || [llength [concat {*}[dict values $gate_pins]]] != 16} {
  error "port reset gates: [llength [concat {*}[dict values $gate_pins]]] gates in [dict size $gate_pins] lanes, not 16 in 8"
}

set control_box [lindex [[$block findRegion control] getBoundaries] 0]
set control_middle [expr {([$control_box xMin] + [$control_box xMax]) / 2}]
set west {}
set east {}
foreach lane [dict keys $gate_pins] {
  set xs {}
  set ys {}
  foreach pin [dict get $gate_pins $lane] {
    lassign [[$block findInst [file dirname $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set entry [list $lane $x $y [expr {abs($x - $control_middle)}]]
  if {$x < $control_middle} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}

# From the farthest lane inwards, so that each buffer takes the gates of its
# lane and the buffer of the lane beyond it
set reset_buffers {}
set reset_nets {}
foreach side [list $west $east] {
  set beyond ""
  foreach entry [lsort -real -decreasing -index 3 $side] {
    lassign $entry lane x y
    set loads [dict get $gate_pins $lane]
    if {$beyond ne ""} {
      lappend loads "[$beyond getName]/A"
    }
    set inst [insert_buffer -buffer_cell $::env(TOP_RESET_GATE_BUFFER) -load_pins [get_pins $loads] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name port_reset_buffer -net_name port_reset]
    set beyond [$block findInst [get_full_name $inst]]
    lappend reset_buffers $beyond
    lappend reset_nets [[$beyond findITerm Y] getNet]
  }
}
foreach inst $reset_buffers {
  $inst setDoNotTouch 1
}
foreach net $reset_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
adopt_region_cells
detailed_placement
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
adopt_region_cells

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# After the chains, so that no spare flop joins one, and after the port
# buffers, repeaters and repair, so that the cells at the pins, in the
# channels and beside the memories get groups of their own
place_spares top $::env(TOP_SPARE_PITCH) $::env(TOP_SPARE_MIN_CELLS) \
  $::env(SPARE_REACH_UM) $::env(SPARE_CELLS)

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------
place_legalize

set top_flops [dict values [lsort -integer -stride 2 -index 0 $chain_lengths]]
write_figures ports.txt [list \
  isolation_cells     [dict size $isolation_cells] \
  port_reset_buffers  [llength $reset_buffers] \
  port_repeaters      [llength $repeaters] \
  held_wires          [dict size $held_nets]]
write_figures scan.txt [list \
  gate_test_enables   $gate_enables \
  chains              [llength $top_flops] \
  top_flops_per_chain $top_flops]

close_stage
