# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL FILE_LIST SDC OUT_DIR PLATFORM_DIR [BLACKBOX [VIEW ..]]

lassign $argv level file_list sdc_file out_dir platform_dir blackbox
set views [lrange $argv 6 end]
file mkdir $out_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, RVT ahead of LVT. SLVT stays out until a path needs it.
set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $cell_libs

# Hardened and black-box views, then the bin memory last
foreach view $views {
  if {[file extension $view] eq ".lib" && [file exists $view]} {
    read_liberty $view
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/fakeregfile_128x64.lef]
foreach view $views {
  if {[file extension $view] eq ".lef" && [file exists $view]} {
    read_lef -library $view
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every flop must have a scan twin (SDFH) for the swap in layout, so DFFHQx4,
# the falling-edge flops and the latches are barred. The flop with
# asynchronous set and clear stays for the synchronizers with a reset, which
# are not scanned.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DHL*_ASAP7*
  DLL*_ASAP7*
  SDF*_ASAP7*
  ICG*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# A tile entry's gate opens for every valid entry at an insertion, and the
# entry's data word then gets a gate of its own for the cycles in which it
# moves. The top keeps one level of gates.
if {$level eq "tsort_tile"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 2 -max_bits 32
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -not_behind_gates -min_bits 2 -max_bits 32
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $file_list r]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file

if {$blackbox ne ""} {
  read_rtl -top $level -blackbox $blackbox $sources
} else {
  read_rtl -top $level $sources
}

# Synchronizers keep their flops, bypass mux and wires as written, so that
# no raw reset or foreign signal is merged into the logic behind them.
# Input isolation keeps its gates, which layout places at the pins.
link_design
foreach cell [get_cells -hierarchical -quiet {*_sync *_isolation}] {
  if {[get_property $cell is_hierarchical]} {
    set_dont_touch $cell
  }
}

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# tree's insertion delay cancels at the ports. An ideal clock gives
# synthesis the same reference; without it every output would pay the
# estimated tree twice.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/netlist.v
file copy -force $sdc_file $out_dir/$level.sdc

report_results                        > $out_dir/results.txt
report_estimate -path_count 4         > $out_dir/estimate.txt
report_cell_usage                     > $out_dir/cells.txt
report_checks -path_count 20          > $out_dir/paths.txt
report_check_types -violators         > $out_dir/electrical.txt

set cells  [get_cells *]
set flops  [all_registers -cells -edge_triggered]
set gates  [get_cells -filter "ref_name =~ ICG*"]

# Flops whose clock comes from a clock gate
set gated_nets {}
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    dict set gated_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set gated 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[dict exists $gated_nets [get_full_name [get_nets -of_objects $pin]]]} {
    incr gated
  }
}

set area 0.0
foreach cell $cells {
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-16s %s"    level        $level]
puts $summary [format "%-16s %d"    cells        [llength $cells]]
puts $summary [format "%-16s %d"    flops        [llength $flops]]
puts $summary [format "%-16s %d"    clock_gates  [llength $gates]]
puts $summary [format "%-16s %d"    gated_flops  $gated]
puts $summary [format "%-16s %.1f"  area_um2     $area]
puts $summary [format "%-16s %.1f"  worst_slack  [worst_slack -max]]
close $summary
