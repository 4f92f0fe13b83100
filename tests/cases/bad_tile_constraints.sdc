# ============================================================================
# tsort_tile.sdc : sorting tile, functional mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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

# ----------------------------------------------------------------------------
# Boundary environment
# ----------------------------------------------------------------------------
# Lane registers drive every input through repeaters, and every output ends
# on a lane register a short wire away.
set lane_inputs  [get_ports {rst_n ins_valid ins_data* head_credit head_hold spill_clear}]
set head_outputs [get_ports {head_valid head_data*}]
set lane_outputs [get_ports {out_valid out_data* out_pushed count* tile_active}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_load 5 [get_ports scan_out*]
set_load 5 $head_outputs
set_load 5 $lane_outputs

# ----------------------------------------------------------------------------
# Lane interface (clk)
# ----------------------------------------------------------------------------
# Each path across the boundary runs from one register to another in one
# cycle, so each side gets half of the period. The head outputs also feed the
# lane's key-to-tag add (20 bits, about 200 ps at SS) ahead of its output
# stage, so the lane keeps that much more of their cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 625 $lane_inputs
set_input_delay  {*}$outside -min   0 $lane_inputs

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------
# Timed in both modes, so that the first and last flop of each chain keep a
# constrained path once the chains are stitched.
set_input_delay  {*}$outside -max 625 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_false_path -from [get_ports no_such_port]
