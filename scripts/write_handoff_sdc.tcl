# ============================================================================
# write_handoff_sdc.tcl : stand-alone SDC of one level, mode and corner
# ============================================================================

# ----------------------------------------------------------------------------
# Final layout with extracted parasitics
# ----------------------------------------------------------------------------
proc fail {message} {
  puts "HANDOFF ERROR: $message"
  exit 1
}

# The layout comes as DEF with its LEF files. A netlist serves in a timer
# without a layout database, where macros count among the registers that
# the mean clock arrival is taken over.
proc read_layout {} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(IN_DEF)] && $::env(IN_DEF) ne ""} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    read_def $::env(IN_DEF)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
  }
  read_spef $::env(SPEF)
}

proc read_lines {file_name} {
  set channel [open $file_name r]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

# ----------------------------------------------------------------------------
# Clock arrival at each reference register
# ----------------------------------------------------------------------------
# The committed constraints ask for the register nearest the mean clock
# arrival once the tree is built. The timer launches input data from that
# register's late arrival for setup and its early arrival for hold, and
# requires output data against the same two, so both are taken here.
proc reference_arrivals {clock_name} {
  set words [at_mean_arrival $clock_name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    fail "$clock_name has no reference register; is its tree propagated?"
  }
  set pin [lindex $words $at+1]
  set clock [lindex [get_clocks $clock_name] 0]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]: $value"
    }
  }
  return [dict create pin [get_full_name $pin] \
    early [expr {$early - $edge}] late [expr {$late - $edge}] \
    mean [mean_clock_arrival $clock_name]]
}

# ----------------------------------------------------------------------------
# Rewrite of the committed constraints
# ----------------------------------------------------------------------------
# set NAME [at_mean_arrival CLOCK] binds a name to a clock, and every
# set_input_delay or set_output_delay {*}$NAME -max|-min BUDGET PORTS then
# becomes a plain delay against CLOCK. Any other use of the helpers stops
# the script.
proc explicit_delay {line references bindings} {
  set pattern {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.+)$}
  if {![regexp $pattern $line -> command name side budget ports]} {
    fail "cannot resolve: $line"
  }
  if {![dict exists $bindings $name]} {
    fail "\$$name is not bound to a clock: $line"
  }
  set clock [dict get $bindings $name]
  set arrival [dict get $references $clock [expr {$side eq "-max" ? "late" : "early"}]]
  if {$command eq "set_input_delay"} {
    set value [expr {$budget + $arrival}]
  } else {
    set value [expr {$budget - $arrival}]
  }
  return [format "%-16s -clock %-4s %s %8.2f %s" $command $clock $side $value $ports]
}

proc handoff_lines {lines references} {
  set bindings {}
  set result {}
  set last_clock_line -1
  set dropped 0
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\s*\]$} $text -> name clock]} {
      dict set bindings $name $clock
      set dropped 1
      continue
    }
    if {[regexp {^source\s} $text]} {
      if {$text ne "source /opt/signoff/sdc.tcl"} {
        fail "sources another file: $text"
      }
      set dropped 1
      continue
    }
    # A blank line that stood after a dropped one goes too, unless code
    # comes before it
    if {$dropped && $text eq "" && [llength $result]
        && ([lindex $result end] eq "" || [string match "#*" [lindex $result end]])} {
      continue
    }
    set dropped 0
    if {[string first "\{*\}\$" $text] >= 0} {
      set line [explicit_delay $text $references $bindings]
    }
    if {[regexp {^(create_clock|set_clock_uncertainty)\s} $text]} {
      set last_clock_line [llength $result]
    }
    lappend result $line
  }
  if {$last_clock_line < 0} {
    fail "no create_clock in $::env(SDC)"
  }

  set note [list \
    "" \
    "# The layout's clock tree is timed as built. The port delays below already" \
    "# hold its latency at this corner." \
    "set_propagated_clock \[all_clocks\]"]
  return [linsert $result [expr {$last_clock_line + 1}] {*}$note]
}

# Leftovers of the helper
proc check_standalone {lines} {
  foreach line $lines {
    set text [string trim $line]
    if {[string match "#*" $text]} {
      continue
    }
    foreach word {source at_mean_arrival mean_clock_arrival -reference_pin proc "\{*\}"} {
      if {[string first $word $text] >= 0} {
        fail "the hand-off SDC still holds '$word': $text"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
proc header {references} {
  set name [file tail $::env(OUT_SDC)]
  set rule [string repeat = 76]
  set lines [list \
    "# $rule" \
    "# $name : $::env(LEVEL), $::env(MODE) mode, $::env(CORNER) corner" \
    "# $rule" \
    "# Written from $::env(SDC) on the final layout of $::env(LEVEL) with" \
    "# extracted parasitics ([file tail $::env(SPEF)]) and the clock tree propagated." \
    "# Units are ps and fF. Use this file at the $::env(CORNER) corner only." \
    "#" \
    "# The committed constraints count every port budget from the clock arrival" \
    "# at the register nearest the mean arrival of the clock's registers. Here" \
    "# each port delay is a number against the clock edge at the port:" \
    "#" \
    "#   input delay  = budget + arrival at the reference register" \
    "#   output delay = budget - arrival at the reference register" \
    "#" \
    "# The -max values take the register's late arrival and the -min values its" \
    "# early arrival, as the timer does with a reference pin. The register is" \
    "# the one whose midpoint of the two lies nearest the mean arrival of all" \
    "# the clock's registers (ps):" \
    "#" \
    [format "#   %-6s %8s %8s %8s   %s" Clock Early Late Mean "Reference register"]]
  dict for {clock found} $references {
    lappend lines [format "#   %-6s %8.2f %8.2f %8.2f   %s" $clock [dict get $found early] \
      [dict get $found late] [dict get $found mean] [dict get $found pin]]
  }
  return $lines
}

# Committed banner
proc drop_banner {lines} {
  set index 0
  foreach line $lines {
    if {![string match "#*" $line]} {
      break
    }
    incr index
  }
  return [lrange $lines $index end]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
if {[catch {
  read_layout
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set lines [read_lines $::env(SDC)]
  set references {}
  foreach line $lines {
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\s*\]} $line -> clock]
        && ![dict exists $references $clock]} {
      dict set references $clock [reference_arrivals $clock]
    }
  }
  if {![dict size $references]} {
    fail "$::env(SDC) counts no budget from a clock arrival"
  }

  set body [handoff_lines [drop_banner $lines] $references]
  check_standalone $body
  set channel [open $::env(OUT_SDC) w]
  puts $channel [join [concat [header $references] $body] "\n"]
  close $channel

  dict for {clock found} $references {
    puts [format "REFERENCE %s %s early %.2f late %.2f mean %.2f" $clock [dict get $found pin] \
      [dict get $found early] [dict get $found late] [dict get $found mean]]
  }
  puts "WROTE $::env(OUT_SDC)"
} message]} {
  puts "HANDOFF ERROR: $message"
  exit 1
}
exit 0
