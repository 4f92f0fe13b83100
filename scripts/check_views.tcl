# ============================================================================
# check_views.tcl : one level's views read back with its SDC
# ============================================================================

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
set ::failures {}
set ::status 1
set ::label "$::env(LEVEL) $::env(MODE) $::env(CORNER)"

proc failure {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "  $message"
  }
}

proc finish {} {
  set count [llength $::failures]
  if {$count > 20} {
    puts "  and [expr {$count - 20}] more"
  }
  if {$count} {
    puts "FAIL views $::label: findings $count"
    exit $::status
  }
  puts "PASS views $::label: $::summary"
  exit 0
}

proc read_list {file_name} {
  set channel [open $file_name r]
  set words [split [string trim [read $channel]]]
  close $channel
  return [lsearch -all -inline -not -exact $words ""]
}

# A missing input or an error ends the check with 2, never with a pass
proc broken {message} {
  set ::status 2
  failure $message
}

# Lines that a command printed. The timer prints nothing on a clean read,
# so every line is a finding.
proc quiet {what script} {
  if {[catch {uplevel 1 [list with_output_to_variable ::printed $script]} message]} {
    failure "$what: $message"
    return
  }
  foreach line [split $::printed "\n"] {
    if {[string trim $line] ne ""} {
      failure "$what: [string trim $line]"
    }
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
proc slack_of {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Each port is a clock, held by case analysis, read by nothing (the
# netlist's unread inputs) or timed. Every other port fails.
proc check_ports {unread} {
  set clocks [clock_ports]
  set counts [dict create clock 0 constant 0 unread 0 timed 0]
  set worst [dict create max {} min {}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      dict incr counts clock
      continue
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      dict incr counts constant
      continue
    }
    set setup [slack_of $port max]
    set hold [slack_of $port min]
    if {$setup eq ""} {
      if {$name in $unread && [get_property $port direction] eq "input"} {
        dict incr counts unread
      } else {
        failure "port $name ([get_property $port direction]) has no constrained path"
      }
      continue
    }
    dict incr counts timed
    foreach side {max min} value [list $setup $hold] {
      if {$value ne "" && ([dict get $worst $side] eq "" || $value < [lindex [dict get $worst $side] 0])} {
        dict set worst $side [list $value $name]
      }
    }
  }
  return [list $counts $worst]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
if {[catch {
  foreach file_name [concat $::env(LIBS) [list $::env(VIEW_LIB) $::env(WRAPPER) $::env(SDC) $::env(UNREAD)]] {
    if {![file readable $file_name]} {
      broken "missing $file_name"
    }
  }
  if {[llength $::failures]} {
    set ::summary ""
    finish
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  quiet "view" { read_liberty $::env(VIEW_LIB) }
  read_verilog $::env(WRAPPER)
  link_design $::env(LEVEL)_views

  quiet "SDC read" { read_sdc $::env(SDC) }

  # The resets have no input delay and are bounded by set_max_delay alone,
  # which check_setup lists among its missing input delays and unconstrained
  # endpoints. Those two lists are left to the port check below, which
  # takes a port as constrained when some path through it has a slack.
  quiet "check_setup" { check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks }

  lassign [check_ports [read_list $::env(UNREAD)]] counts worst
  set lines {}
  foreach side {max min} name {setup hold} {
    lassign [dict get $worst $side] value port
    if {$value eq ""} {
      failure "no $name check at any port"
      continue
    }
    puts [format "%-5s worst %+.2f ps at %s" [string toupper $name] $value $port]
    lappend lines [format "%s %+.2f ps" $name $value]
    if {$value < 0} {
      failure [format "%s slack %.2f ps at %s" $name $value $port]
    }
  }
  set ::summary [format "%d ports, timed %d, clock %d, case analysis %d, unread %d; %s" \
    [llength [get_ports *]] [dict get $counts timed] [dict get $counts clock] \
    [dict get $counts constant] [dict get $counts unread] [join $lines ", "]]
} message]} {
  broken "error: $message"
  set ::summary ""
}
finish
