# ============================================================================
# lmon_port.tcl : layout settings of the port partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization   0.56
# The outline is sized from the netlist frozen for release 1.5 (3,665.5 um2
# of cells before scan).
set outline_cell_area  3665.5
set core_aspect        0.70
set core_margin        1.08
set lane_count         8
set lane_gap           0.54
# Columns are sized from the synthesized netlist. The scan swap, the lane
# tree and the hold cells of the lane inputs add about 25 % to it.
set lane_density       0.55
set lane_min_height    20.0
set lane_max_share     0.60
set lane_growth_passes 12
set lane_growth_fanout 16
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set signal_layers      M2-M6
set clock_layers       M4-M6

# Instances of one lane column; %d is the lane.
set lane_cells         {u_lane%d.*}

# Pins: lanes on the south edge, the core interface on the north edge.
set pin_layer          M5
set pin_pitch_min      0.096
set pin_pitch_max      0.192
set north_pins {
    scan_in scan_out scan_en test_mode scan_clk
    core_rst_n cfg_enable cfg_realign cfg_stall_limit
    {flit_data 0 255} flit_valid flit_kind flit_age flit_width
    core_clk
    {flit_data 256 511} evt_* stat_*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set m5_strap_width     0.120
set m5_strap_spacing   0.072
set m5_strap_pitch     5.40
# Straps centred on the core: at an offset of 0.3 um the last pair stood
# 5.1 um from the east edge, and a clock buffer there dropped 1.34 %
# against the partition's 1 % (signoff-11).
set m5_strap_offset    2.600
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.40
set m6_strap_offset    0.513
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each lane domain takes two chains and core_clk the upper sixteen.
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_max     400
set scan_stripe        4.32
set scan_chains {
    rx_clk_0 {0 1}
    rx_clk_1 {2 3}
    rx_clk_2 {4 5}
    rx_clk_3 {6 7}
    rx_clk_4 {8 9}
    rx_clk_5 {10 11}
    rx_clk_6 {12 13}
    rx_clk_7 {14 15}
    core_clk {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
}
set sync_first_stage   {*.first_stage*}
# scan_en is constant in function and timed only against the 100 MHz scan
# clock, so a leaf of the enable tree drives 48 scan inputs.
set scan_enable_fanout 48
set scan_enable_buffer BUFx4_ASAP7_75t_R
set keep_scan_enable_tree 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Estimates from the kit's extraction rules changed little here: 4,441
# hold cells against 4,772 on the platform's wire values, with the same
# shift hold at the end (route-10 against route-11). The partition keeps
# the platform's values, on which its runs were closed.
set estimate_from_rules 0
set place_density      0.66
set setup_margin       0
set max_wire_length    60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The slew aim at SS keeps the clock pins under 60 ps at TT. Each lane
# tree holds its input registers, so skew in a lane domain is the tree's.
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew     60
set clock_max_skew     40
set clock_cluster_size 24
# Core leaves held 11 registers on average under a span of 12 um, and 15
# under 16 um, against 24 allowed. A span of 20 um took 23 fewer core tree
# buffers than 16 um on route-43's placement, with a skew of 19.2 ps and a
# largest slew of 60.1 ps at the registers.
set clock_cluster_span 20
# Each first gate is fed from the second's tree net
# (clock_trunk_lmon_port.tcl).
set sibling_gates {
    u_check.u_output_gate.u_icg  u_check.u_stage1_gate.u_icg
}

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# The partition's sign-off has read setup better than the flow's last
# stage in every release (route-39: +37.1 against +14.7 ps; route-40:
# +30.7 against +23.8 ps), so the tree and global-route repairs keep no
# setup margin of their own.
set cts_setup_margin   0
set cts_hold_margin    5
# Shift hold is repaired without a margin on estimates, since the repair
# rounds on extracted wires keep routed_hold_margin on every hop: a margin
# of 5 ps here took 1,835 hold cells in the first shift repair and 0 took
# 1,177, with the same shift hold at the end (route-11, route-12).
set shift_hold_margin  0
set scan_input_margin  15
# The lane resets' removal checks in shift read up to 2.7 ps short at
# sign-off against 5 ps on the flow's routed timing (route-29), once the
# hold repair padded only the ends that missed; they keep the scan inputs'
# margin too.
set scan_input_ports   {scan_in* rx_rst_n_*}
set shift_free_scan_enable 1

# In shift the core registers sat 23 ps ahead of the lane registers at FF
# (route-8), and the outputs that they launch missed hold against the mean
# scan_clk arrival. The core mux's scan input and each lane mux's are
# delayed up to the latest branch.
set shift_delays {
    u_core_clock_mux.u_select/B1     {u_check.*/CLK u_tracker.*/CLK u_destripe.*/CLK u_deskew.*/CLK}  0
    u_lane0.u_clock_mux.u_select/B1  u_lane0.*/CLK  0
    u_lane1.u_clock_mux.u_select/B1  u_lane1.*/CLK  0
    u_lane2.u_clock_mux.u_select/B1  u_lane2.*/CLK  0
    u_lane3.u_clock_mux.u_select/B1  u_lane3.*/CLK  0
    u_lane4.u_clock_mux.u_select/B1  u_lane4.*/CLK  0
    u_lane5.u_clock_mux.u_select/B1  u_lane5.*/CLK  0
    u_lane6.u_clock_mux.u_select/B1  u_lane6.*/CLK  0
    u_lane7.u_clock_mux.u_select/B1  u_lane7.*/CLK  0
}
set shift_delay_cell   HB4xp67_ASAP7_75t_L
set shift_delay_step   70.0
set shift_trim_cell    BUFx2_ASAP7_75t_L
set shift_trim_step    20.0
set shift_delay_max    8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment   0.25
set route_setup_margin 0
# No power recovery on the global routes: at a margin of 10 ps it resized
# 1,601 cells, and the layout took 227 more hold cells and 18 um2 more
# cell area than without it (route-23 against route-22).
set recover_power      0
# The flit checker's output registers take the stage-1 bits straight, and
# their hold on the global routes sits between 5 and 10 ps at FF. At a
# margin of 10 ps the repair padded 439 of them (22 um2, route-46), and
# 89 at 5 ps (route-47). The routed repair keeps routed_hold_margin on
# extracted wires, so the global routes need no more than that.
set route_hold_margin  5
set routed_hold_margin 5
set route_rounds       2
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
