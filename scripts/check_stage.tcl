# ============================================================================
# check_stage.tcl : legality, supplies and constraints of a layout stage
# ============================================================================
# Reads IN_DB and SDC with the slow libraries. Fails on an illegal or
# unplaced instance or macro, a supply pin on no net, an unconstrained timing
# endpoint, or an SDC object that matches nothing (an SDC warning).
source [file join [file dirname [info script]] .. flow common.tcl]

read_kit_libraries slow
read_db $::env(IN_DB)

# Warnings while reading the SDC name objects that match nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all {\[WARNING STA-} $sdc_log]
file mkdir $::env(REPORT_DIR)
set block [ord::get_db_block]
set failures {}

# Placement and macros
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "unplaced [$inst getName]"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Constraints
if {$sdc_warnings > 0} {
  lappend failures "$sdc_warnings SDC warnings while reading $::env(SDC)"
}
set setup_report [file join $::env(REPORT_DIR) check_setup.rpt]
sta::redirect_file_begin $setup_report
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set unconstrained 0
set report [open $setup_report r]
foreach line [split [read $report] "\n"] {
  if {[string match "  *" $line]} {
    incr unconstrained
  }
}
close $report
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

puts "FIGURE floating_supply_pins $floating"
puts "FIGURE unconstrained_endpoints $unconstrained"
puts "FIGURE sdc_warnings $sdc_warnings"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "STAGE CHECK FAIL: $failure"
  }
  exit 1
}
puts "STAGE CHECK PASS"
