# ============================================================================
# break_stage.tcl : a placed database with a floating supply and a bad cell
# ============================================================================
# Deliberate bad input for check_stage.tcl: one cell loses its VDD pin's net
# and another is moved off its row.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set insts [$block getInsts]

set victim [lindex $insts 100]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}

set moved [lindex $insts 200]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 7}] [expr {$y + 13}]

write_db $::env(OUT_DB)
