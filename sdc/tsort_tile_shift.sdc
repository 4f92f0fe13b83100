# ============================================================================
# tsort_tile_shift.sdc : sorting tile, scan shift mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The scan enable opens every clock gate and selects the scan input of
# every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Boundary environment
# ----------------------------------------------------------------------------
set tile_inputs  [get_ports {rst_n ins_valid ins_data* head_credit head_hold spill_clear scan_in*}]
set tile_outputs [get_ports {head_valid head_data* out_valid out_data* out_pushed count* tile_active scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tile_inputs
set_load 5 $tile_outputs

# ----------------------------------------------------------------------------
# Scan and functional ports (clk)
# ----------------------------------------------------------------------------
# The tester and the top's chains each take half of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5000 $tile_inputs
set_input_delay  {*}$outside -min    0 $tile_inputs
set_output_delay {*}$outside -max 5000 $tile_outputs
set_output_delay {*}$outside -min    0 $tile_outputs
