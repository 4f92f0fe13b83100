# ============================================================================
# tsort_shift.sdc : block top, scan shift mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The enable opens every clock gate and selects the scan input of every flop,
# and test mode hands both raw resets to the logic past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets high while the chains shift. With test_mode
# high the raw register port reset would otherwise reach ahb_hreadyout and
# ahb_hresp through their reset gates, a path that shift never uses.
set_case_analysis 1 [get_ports {rst_n hrst_n}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bin memory has a typical view only, so its own arcs take twice the
# margin of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set core_inputs    [get_ports {rst_n enq_valid* enq_data* deq_ready*}]
set core_outputs   [get_ports {enq_ready* deq_valid* deq_data*}]
set fabric_inputs  [get_ports {hrst_n ahb_h*} -filter "direction == input"]
set fabric_outputs [get_ports ahb_h* -filter "direction == output"]
set core_scan_in   [get_ports {scan_in[*]} -filter "full_name != scan_in\[64\]"]
set core_scan_out  [get_ports {scan_out[*]} -filter "full_name != scan_out\[64\]"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $fabric_inputs
set_load 5 [get_ports scan_out*]
set_load 5 $core_outputs
set_load 5 $fabric_outputs

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core ports (clk)
# ----------------------------------------------------------------------------
# The tester takes half of the shift period on each side of every port.
set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min    0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min    0 $core_outputs
set_input_delay  {*}$core_outside -max 5000 $core_scan_in
set_input_delay  {*}$core_outside -min    0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out

# ----------------------------------------------------------------------------
# Fabric ports (hclk)
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival hclk]

set_input_delay  {*}$fabric_outside -max 5000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min    0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 5000 $fabric_outputs
set_output_delay {*}$fabric_outside -min    0 $fabric_outputs
set_input_delay  {*}$fabric_outside -max 5000 [get_ports {scan_in[64]}]
set_input_delay  {*}$fabric_outside -min    0 [get_ports {scan_in[64]}]
set_output_delay {*}$fabric_outside -max 5000 [get_ports {scan_out[64]}]
set_output_delay {*}$fabric_outside -min    0 [get_ports {scan_out[64]}]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# The acknowledge and core-alive synchronizers are not scanned, so those
# levels still cross between the two clocks while the chains shift; the
# request synchronizer is scanned, and its first stage still reads the
# request. The clocks come from separate tester channels; one core shift
# period bounds each crossing and hold is not checked across them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
