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
