# ============================================================================
# case.sdc : a clock that the block's long path cannot meet
# ============================================================================
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
