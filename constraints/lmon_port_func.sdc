# ============================================================================
# lmon_port_func.sdc : partition constraints, functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]
set lanes {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

foreach lane $lanes {
    create_clock -name rx_clk_$lane -period 1066.7 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 32 [get_clocks rx_clk_*]
set_clock_uncertainty -hold  10 [get_clocks rx_clk_*]

# rx_clk may have a duty cycle of 45 to 55 %, so its falling edge stands up
# to 53.3 ps either side of the half period. Paths between the two edges
# carry that as uncertainty, which times setup at one end of the allowance
# and hold at the other. The lane logic uses the rising edge alone, so no
# path of this release has such an end.
set duty_allowance 53.3
foreach lane $lanes {
    set clock [get_clocks rx_clk_$lane]
    foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
        set_clock_uncertainty $from $clock $to $clock -setup [expr {32 + $duty_allowance}]
        set_clock_uncertainty $from $clock $to $clock -hold  [expr {10 + $duty_allowance}]
    }
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Functional mode holds scan_en at 0. The scan paths are repaired in the
# layout flow's own shift stages, so the flow holds it too.
set_case_analysis 0 [get_ports scan_en]

# Sign-off holds test_mode at 0 as well. The layout flow reads this file
# with no SIGNOFF_MODE and leaves it free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
}

source [file join $constraints_dir lmon_common.sdc]

# ----------------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------------
# Timed against the lane clock at the pin, so without at_mean_arrival.
foreach lane $lanes {
    set lane_inputs [get_ports [list rx_data_$lane\[*\] rx_sync_$lane\[*\]]]
    set_input_delay -clock rx_clk_$lane -max 430 $lane_inputs
    set_input_delay -clock rx_clk_$lane -min 0   $lane_inputs
}

# ----------------------------------------------------------------------------
# Top-level interface on core_clk
# ----------------------------------------------------------------------------
# The top takes 50 % of the period ahead of the cfg_* inputs and 60 % after
# the flit, event and status outputs, which leave from registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

set top_inputs [get_ports cfg_*]
set_input_delay {*}$core_side -max 500 $top_inputs
set_input_delay {*}$core_side -min 0   $top_inputs

set top_outputs [get_ports {flit_* evt_* stat_*}]
set_output_delay {*}$core_side -max 600 $top_outputs
set_output_delay {*}$core_side -min 0   $top_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and the lane resets are asynchronous to every clock and enter
# through reset synchronizers. Their paths are bounded at 500 ps from the pin
# with no hold check. The top takes the other 500 ps of its one-cycle bound
# between its ports and these pins, across up to 450 um of the die.
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay 500 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The timing view gives core_rst_n an arc to each clock whose synchronizer
# it reaches, of that path's delay less the clock's insertion, which the
# top adds to its own 500 ps. The top's path to the farthest partition
# takes most of that share, so every path from core_rst_n to a synchronizer
# is held to 200 ps, which keeps those arcs near zero.
set core_reset_sync [get_pins {u_core_reset.stage*/RESETN u_lane*.u_core_reset.stage*/RESETN}]
set_max_delay 200 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync

# ----------------------------------------------------------------------------
# Lane to core crossings
# ----------------------------------------------------------------------------
# Gray write pointers and lock flags reach core_clk through sync_cell. The
# bound is the specification's 600 ps Gray-bus delay, from the launching
# clock pin to the first stage.
set core_sync [data_pins [clocked_registers core_clk $first_stage]]
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk_*] -to $core_sync
set_false_path -hold -from [get_clocks rx_clk_*] -to $core_sync

# Buffer entries are read on core_clk only after the write pointer that
# covers them has passed the two synchronizer stages, a core cycle or more
# after it arrives. A lane's head reaches a register or clock gate only
# with a read, in which every lane of keep holds a word, or masked by its
# has_word, so an entry that the lane clock may be writing reaches none.
# Bounding the entries like the pointer keeps every word settled before it
# is read.
set buffer_entries [clocked_registers rx_clk_* *.u_buffer.*entry*]
set_max_delay 600 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Core to lane crossings
# ----------------------------------------------------------------------------
# Gray read pointers reach each lane domain through sync_cell, bounded as
# the write pointers.
set lane_sync [data_pins [clocked_registers rx_clk_* $first_stage]]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_sync
set_false_path -hold -from [get_clocks core_clk] -to $lane_sync

# When a locked lane's write pointer stands still, a core_clk flip-flop
# clears that lane's stop synchronizer through its asynchronous reset, so
# that the clear lands while the lane clock is stopped. The release is
# retimed by the synchronizer's two lane-clock stages. Bounded as the read
# pointers, with no removal check.
set stop_clear [get_pins u_lane*.u_stop_sync.stage*/RESETN]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $stop_clear
set_false_path -hold -from [get_clocks core_clk] -to $stop_clear

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is 0 in this mode, so every scan flip-flop ignores its scan input.
# Holding the scan inputs at 0 removes those paths. The shift constraints
# time the chains.
set_case_analysis 0 [get_ports scan_in*]

# The last flip-flop of each chain is a functional one, so its path to the
# scan output is bounded like a crossing, with no hold check.
if {[chains_stitched]} {
    set scan_outputs [get_ports scan_out*]
    set_max_delay 600 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}
