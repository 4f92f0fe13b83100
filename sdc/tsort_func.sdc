# ============================================================================
# tsort_func.sdc : block top, functional mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1250 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test logic stays idle in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set enq_inputs  [get_ports {enq_valid* enq_data* deq_ready*}]
set enq_outputs [get_ports {enq_ready* deq_valid* deq_data*}]
set ahb_inputs  [get_ports ahb_h* -filter "direction == input"]
set ahb_outputs [get_ports ahb_h* -filter "direction == output"]
set core_scan_in  [get_ports {scan_in[*]} -filter "full_name != scan_in\[64\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "full_name != scan_out\[64\]"]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk rst_n hrst_n scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $enq_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ahb_inputs
set_load 5 [get_ports scan_out*]
set_load 5 $enq_outputs
set_load 5 $ahb_outputs

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Enqueue and dequeue interfaces (clk)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 625 $enq_inputs
set_input_delay  {*}$core_outside -min   0 $enq_inputs
set_output_delay {*}$core_outside -max 560 $enq_outputs
set_output_delay {*}$core_outside -min   0 $enq_outputs

# ----------------------------------------------------------------------------
# Register port (hclk)
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival hclk]

set_input_delay  {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_outside -min    0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min    0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 63 run on clk and chain 64 on hclk. They are timed in this mode
# too, so that the ends of each chain keep a constrained path.
set_input_delay  {*}$core_outside   -max  625 $core_scan_in
set_input_delay  {*}$core_outside   -min    0 $core_scan_in
set_output_delay {*}$core_outside   -max  625 $core_scan_out
set_output_delay {*}$core_outside   -min    0 $core_scan_out
set_input_delay  {*}$fabric_outside -max 1250 [get_ports {scan_in[64]}]
set_input_delay  {*}$fabric_outside -min    0 [get_ports {scan_in[64]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[64]}]
set_output_delay {*}$fabric_outside -min    0 [get_ports {scan_out[64]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and hrst_n are asserted asynchronously and reach only the clear pins
# of their reset synchronizers. One core period bounds the wire to them;
# hold is meaningless for an asynchronous assertion.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports hrst_n]
set_false_path -hold -from [get_ports hrst_n]

# ----------------------------------------------------------------------------
# Register port crossings (hclk to clk)
# ----------------------------------------------------------------------------
# The request level enters the core through a two-flop synchronizer. Of the
# request word beside it, write_q and word_q load at the address phase,
# before the request rises, and wdata_q at the hclk edge that raises it; the
# word then holds until the acknowledge is seen. One core period bounds the
# word's paths into the core, and the core takes the word only once its
# synchronizer has seen the request, at least two clk edges later. The clocks
# are asynchronous, so hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port crossings (clk to hclk)
# ----------------------------------------------------------------------------
# The acknowledge level and the synchronized core reset (the core-alive
# flag) enter the fabric through two-flop synchronizers, and the read data
# and error flag are held while the acknowledge is high. One core period
# bounds their skew; hold is not checked across asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
