# ============================================================================
# flat_timing_bad.sdc : tight clock for the flat timing bad case
# ============================================================================
create_clock -name fabric_clk -period 200 [get_ports fabric_clk]
set_input_delay  0 -clock fabric_clk [get_ports data_in]
set_output_delay 0 -clock fabric_clk [get_ports data_out]
