# ============================================================================
# scan.tcl : scan flop swap on the floorplan
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have only
# QN, so the stored polarity stays as synthesized. The masters differ in
# their pin count, so the flop is rebuilt under its own name, not swapped.
proc swap_scan_flops {scan_enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
      continue
    }
    set scan_master [$db findMaster "SDFH${size}${suffix}"]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable_net

    # Until the chains are stitched, each flop shifts its own output
    set output_net [dict get $nets QN]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "${name}_scan_hold"]
      [$flop findITerm QN] connect $output_net
    }
    [$flop findITerm SI] connect $output_net
    incr swapped
  }
  return $swapped
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates it infers low. Every gate must
# open in shift, so each SE that is not on the scan enable moves to it, and a
# tie cell left without loads is removed.
proc connect_gate_test_enables {scan_enable_net} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable_net} {
      continue
    }
    if {$net ne "NULL"} {
      $pin disconnect
      remove_dead_ties $net
    }
    $pin connect $scan_enable_net
    incr moved
  }
  return $moved
}

# A net that a tie cell drives and nothing reads goes, with its tie cell
proc remove_dead_ties {net} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops of the block, each as {name x y}
proc placed_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops [concat [list [$inst getName]] [inst_centre $inst]]
  }
  return $flops
}

# Splits the flops into columns of equal count from west to east. Each chain
# climbs the western half of its column and comes back down the eastern half,
# so that both of its ends lie at the southern edge.
proc scan_columns {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last  [expr {($column + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up   [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
  }
  return $chains
}

# Links the flops of one chain from the scan input port to the scan output
# port. The chain inverts at each flop, since the scan flops have only QN.
# The tie cell and buffer that held the output port low in synthesis go, and
# the port buffers of placement drive the port from the last flop.
proc stitch_scan_chain {scan_in_port scan_out_port flop_names} {
  set block [ord::get_db_block]
  set previous [port_net $scan_in_port]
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
