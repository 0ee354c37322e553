# ============================================================================
# bad_case.sdc : clocks of the bad floorplan case
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk_0 -period 1066.7 [get_ports rx_clk_0]
