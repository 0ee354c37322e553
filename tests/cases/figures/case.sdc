# ============================================================================
# case.sdc : constraints of the small two-level bad input
# ============================================================================

# A 50 ps core clock that no path of the case can meet.
create_clock -name core_clk    -period 50   [get_ports core_clk]
create_clock -name p0_rx_clk_0 -period 1066.7 [get_ports p0_rx_clk_0]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_input_delay  -clock p0_rx_clk_0 0 [get_ports d_in]
set_output_delay -clock core_clk    0 [get_ports q_out]
