# ============================================================================
# lmon.tcl : layout settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set side_margin        5.40
# Four rows under the partitions, below the macro halo, hold the buffers
# of the lane input pins, which stand right under the partition pins.
set south_margin       3.24
set north_margin       1.08
set partition_channel  10.80
set sram_pin_channel   14.00
set sram_pair_gap      5.40
set band_utilization   0.45
# The band is sized from the netlist frozen for release 1.3 (4,394.6 um2 of
# cells), so that a smaller netlist keeps the die's outline.
set outline_cell_area  4394.6
set band_min_height    20.0
# Rows are cut half a partition channel beside every macro, so the plain
# channels between partitions hold no rows and no cells.
set macro_halo_x       5.40
set macro_halo_y       1.08
set core_margin        1.08
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set signal_layers      M2-M7
set clock_layers       M4-M7

# Instances
set partition_master   lmon_port
set partition_cells    {u_port%d}
set sram_master        fakeram_256x64
set sram_cells         {u_port%d_shadow.u_bank%d.u_ram}

# Pins
set pin_layer          M5
set west_pin_layer     M4
set pin_pitch_min      0.096
set pin_pitch_max      0.192
set trace_pins         {{trace_data 0 63} trace_valid trace_ready {trace_data 64 127}}
set west_pins {
    reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
    scan_clk scan_en test_mode scan_in scan_out
}
set corner_pins        {core_rst_n core_clk}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set m5_strap_width     0.120
set m5_strap_spacing   0.072
set m5_strap_pitch     5.40
set m5_strap_offset    0.300
set sram_strap_pitch   5.00
set sram_strap_offset  1.00
# The M6 pair in the south margin must end clear of the partitions' lower
# edge: at an offset of 0.513 it stood 0.039 um from their M6 blockage.
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.40
set m6_strap_offset    0.450
set m7_strap_width     0.544
set m7_strap_spacing   0.544
set m7_strap_pitch     21.6
set m7_strap_offset    2.0
# Over the SRAMs and partitions M7 carries no signal, and one strap pair
# for each SRAM left 2.9 mA in a 0.544 um strap and 2.16 % of drop
# (signoff-9), so the macro grids take M7 four times as dense.
set m7_macro_pitch     5.4
set m7_macro_offset    1.0
# M8 and M9 carry power only. At 0.4 ohm a square a 1.6 um strap lost
# 3.6 mV over 6.6 um at 2.2 mA, so they cover half the die. At 1.8 um the
# straps stay under the width from which M8 wants two cuts in every via.
set m8_strap_width     1.800
set m8_strap_spacing   1.000
set m8_strap_pitch     7.2
set m8_strap_offset    3.0
set m9_strap_width     1.800
set m9_strap_spacing   1.000
set m9_strap_pitch     7.2
set m9_strap_offset    3.0
set m6_m7_cut_pitch    0.078
set m8_m9_cut_pitch    0.114
set supply_pin_layer   M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The partitions' chains reach scan_in[127:0] and scan_out[127:0] in the
# RTL; the top's own flip-flops take the upper 24 bits.
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_max     400
set scan_stripe        4.32
set scan_chains {
    reg_clk  {128 129}
    core_clk {130 131 132 133 134 135 136 137 138 139 140 141 142 143 144 145 146 147 148 149 150 151}
}
set sync_first_stage   {*.first_stage*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# On the platform's wire values the long clock branches read 40 to 90 ps
# slower than extraction, and repair spent thousands of hold cells on
# crossings that met hold by 100 ps once extracted (top-15). Estimates at
# this level foretell extraction from the kit's rules.
set estimate_from_rules 1
set place_density      0.60
set setup_margin       0
set max_wire_length    80

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The core_clk trunk runs from the corner pin down the east margin and
# along the middle of the band to the die centre, with a repeater every
# trunk_spacing. A branch buffer over each partition's pin feeds that pin
# and the clock mux of the port's shadow logic, port_mux_offset east of
# it, and the top's own clock mux sits at the centre. scan_clk reaches
# each partition pin and port mux over a branch buffer of the same kind.
set trunk_buffer       BUFx16f_ASAP7_75t_L
set trunk_spacing      90.0
set branch_buffer      BUFx12f_ASAP7_75t_L
set branch_rise        3.0
set port_mux_offset    2.0
set port_mux_cell      AO22x2_ASAP7_75t_L
# The port mux drives its port's tree through a buffer beside it. Driving
# the tree's root and the gate's wire itself, it gave them 101 to 103 ps
# of clock slew at SS (top-40).
set port_drive_buffer  BUFx16f_ASAP7_75t_L
set sram_clock_pin     clk
set wire_delay_per_um  0.4
# The partitions' registers sit behind their core_clk pins by the mean
# insertion that their SS view gives. Delay stages on the branches bring
# them to the top's mean register arrival.
set partition_insertion view
set branch_delay_cell  BUFx6f_ASAP7_75t_L
set branch_delay_step  18.0
set branch_delay_max   8
# The estimates read the trunk to the partition pins slower than
# extraction: 90 ps on the platform's wire values (top-9), and 44 ps with
# the kit's extraction rules, where aimed at the top's mean the partitions'
# registers came 48 ps ahead of the top's median (top-16). With a branch
# buffer over each pin and the ports' muxes behind them, aimed 63 ps later
# they came 17 to 50 ps after the top's median on extracted wires, and the
# ports' trees with them up to 560 ps (top-31), so they are aimed 33 ps
# later.
set branch_wire_lead   33.0
# The gated shadow registers came 25 to 40 ps after the partitions whose
# outputs they capture (top-32), and the functional repair on the global
# routes put 1,698 to 2,401 hold cells on those paths (top-32, top-34).
# Each partition's pin is delayed behind its branch buffer until its
# registers come this much after the gated registers. At 20 ps the
# crossings took 333 cells, but the partitions' registers came up to
# 108 ps after the earliest SRAM clock pin (top-35).
set partition_gate_lead 5.0
# The gates of the counters, trace FIFOs and stamps, hung on the nearest
# net one buffer below the mux, had wires of up to 200 um whose repeaters
# took 1.4 mW (top-48). Gates within the span and window share a tap buffer
# instead.
set gate_tap_span      40.0
set gate_tap_window    25.0
set gate_tap_delay     20.0
# Each SRAM's clock gate drives the SRAM's clock pin (25 fF) alone, from
# the pin channel sram_gate_gap beside it. Left at the RTL's ICGx1 where the
# placer put it, up to 60 um away, the pins saw 290 to 420 ps of slew at SS
# (top-59). ICGx5 in SLVT gives about 41 ps and 52 ps of slew at SS into
# 23 fF. Gates within sram_channel_span of each other share a tap, which
# is delayed until its SRAM clocks come sram_wire_lead after the port's
# mean on these estimates: aimed at the mean, they came 43 ps earlier
# against the registers on extracted wires (top-64).
set sram_gate_cell     ICGx5_ASAP7_75t_SL
set sram_gate_gap      0.5
set sram_channel_span  20.0
set sram_wire_lead     45.0
# The RTL's clock gates are ICGx1 (RVT), 103 ps at SS on a gated branch,
# where the gated shadow registers came 55 ps after the median of the
# top's registers and core_clk skew across the hierarchy reached 103.3 ps
# (top-24). The gates on the core tree take this cell once the tree is
# built: on the same branch it was 36 ps faster, the best of the ICGx2 to
# ICGx8 cells in LVT and SLVT, since larger gates load their tree net more.
set clock_gate_cell    ICGx2_ASAP7_75t_SL
# The wire from the tree net to a gate is cut by repeaters into pieces of
# gate_wire_reach at most: unrepeated, the gates 99 to 218 um from the net's
# driver saw 169 to 218 ps of clock slew at SS (release 1.1). Repeaters in
# LVT brought the farthest gate's registers to 500.7 ps and core_clk skew
# across the hierarchy to 89.1 ps; in SLVT to 488.9 and 72.9 ps.
set gate_wire_reach    80.0
set gate_repeater      BUFx12f_ASAP7_75t_SL

set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew     60
set clock_max_skew     40
set clock_cluster_size 24
set clock_cluster_span 12

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
set cts_setup_margin   10
set cts_hold_margin    5
set shift_hold_margin  5
set scan_input_margin  15
# The lanes' resets at the partition pins keep the margin too: their
# removal arcs in shift read 1.7 ps short at sign-off (top-42).
set scan_input_ports   {scan_in* p*_rx_rst_n_*}
# The shift port budgets count from the register nearest the mean scan_clk
# arrival. The top's own timing finds it among the top's registers, and the
# flow's two-corner sessions on the core mux's branch that the trace
# registers share, so that the trace outputs are credited with the clock
# reconvergence pessimism of that shared path (38.9 ps at FF in the top's
# timing, 46.0 ps in the flow's); flat timing finds it among all registers,
# inside a partition, and credits 3.7 ps. On top-20 the trace outputs met
# shift hold by 10.1 ps in the top's timing and missed it by 15.0 ps in flat
# timing (release-1.0). With the partitions 20 ps late (below) the two
# differed by 42.6 ps on the trace outputs and by 6.1 ps on the register
# port's outputs, whose branch shares less with the reference (top-22).
# Those outputs' hold is repaired that much beyond the top's budget, with
# a few ps in hand.
# In function the trace port's budgets count from the same kind of
# reference, which the flow picks before wires are extracted and the
# sign-off after. On top-44 the sign-off's came later, and trace_ready's
# paths into the trace FIFOs, met in the flow's timing, missed setup by
# 7.7 ps. The layout stages time trace_ready 25 ps later than its budget.
set func_input_margins {
    trace_ready core_clk 500 25
}
set shift_output_margins {
    {trace_valid trace_data*} 50
    {reg_ack reg_rdata*}      15
}

# In shift every branch of scan_clk is delayed up to the latest one. The
# register port's tree is a fifth of the core tree, which in shift took
# thousands of hold buffers. The partitions' registers sit behind their
# scan_clk pins by the figure that their views give. The core mux's branch
# is measured on the trace registers: measured on the gated shadow
# registers too, it left the trace registers early, and their outputs
# missed shift hold in flat timing (top-18).
set shift_delays {
    u_core_clock_mux.u_select/B1  u_trace.*/CLK      0
    u_reg_clock_mux.u_select/B1   u_reg_block.*/CLK  0
    scan_clk_branch_0/A           u_port0/scan_clk   view
    scan_clk_branch_1/A           u_port1/scan_clk   view
    scan_clk_branch_2/A           u_port2/scan_clk   view
    scan_clk_branch_3/A           u_port3/scan_clk   view
}
set shift_delay_cell   HB4xp67_ASAP7_75t_L
set shift_trim_cell    BUFx2_ASAP7_75t_L
set shift_trim_step    20.0
set shift_free_scan_enable 1
set shift_delay_step   70.0
set shift_delay_max    24
# In function the partitions' registers sit about 20 ps after the trace
# registers at FF (release-1.0), and the shadow registers behind their
# clock gates later still. Aimed level with the trace registers in shift,
# the partitions' outputs into the shadow registers took 6,345 hold cells
# (release-1.0); aimed 20 ps after them, as in function, 3,572 (top-22),
# and 35 ps after them 5,125 with the register port's outputs missing
# flat shift hold (top-23). With the register port's outputs held 15 ps
# past their budget and the clock gates' wires repeated, 35 ps met flat
# shift timing (top-28).
set shift_partition_lag 35

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment   0.25
# Setup is about 20 ps worse on extracted wires than on global routes.
set route_setup_margin 30
# Cells with setup slack beyond recover_margin on the global routes are
# sized down or moved to a higher threshold, for power and area.
set recover_power      100
set recover_margin     30
# A hold margin of 25 ps on the global routes took 9,683 hold buffers at
# once (top-11), most of them on ends that met hold, and those on the
# partition outputs' paths into the SRAMs cost setup. The margin is 10 ps,
# and two repair rounds on extracted wires mend what extraction reads worse.
set route_hold_margin  10
# With only missed ends padded, scan hops from the ports' shadow registers
# into the top's core registers kept 4.1 ps of shift hold at FF on the
# router's extraction and read -3.3 ps at sign-off (top-43). The routed
# rounds keep 12 ps.
set routed_hold_margin 12
# The ECO stage holds the scan inputs to a margin of their own (eco.tcl).
set routed_scan_input_margin 25
# Hold cells on the extracted wires keep 10 ps of setup in hand: without
# it a hold buffer on trace_ready's fanout left the input's paths 4.3 ps
# short at sign-off, where the router's timing read them as met (top-42).
set routed_hold_setup_margin 10
set route_rounds       2
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
