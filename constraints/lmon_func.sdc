# ============================================================================
# lmon_func.sdc : top-level constraints, functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]
set ports_of_chip {0 1 2 3}
set lanes         {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [get_clocks reg_clk]

foreach port $ports_of_chip {
    foreach lane $lanes {
        set name p${port}_rx_clk_$lane
        create_clock -name $name -period 1066.7 [get_ports $name]
    }
}
set_clock_uncertainty -setup 32 [get_clocks p*_rx_clk_*]
set_clock_uncertainty -hold  10 [get_clocks p*_rx_clk_*]

# rx_clk may have a duty cycle of 45 to 55 %, so its falling edge stands up
# to 53.3 ps either side of the half period. Paths between the two edges
# carry that as uncertainty, which times setup at one end of the allowance
# and hold at the other. The lane logic uses the rising edge alone, so no
# path of this release has such an end.
set duty_allowance 53.3
foreach port $ports_of_chip {
    foreach lane $lanes {
        set clock [get_clocks p${port}_rx_clk_$lane]
        foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
            set_clock_uncertainty $from $clock $to $clock -setup [expr {32 + $duty_allowance}]
            set_clock_uncertainty $from $clock $to $clock -hold  [expr {10 + $duty_allowance}]
        }
    }
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Functional mode holds scan_en at 0. The scan paths are repaired in the
# layout flow's own shift stages, so the flow holds it too.
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs in scan shift only and is held at 0 in function. Left
# free, the partitions' shift arcs from their scan_clk pins to scan_out
# fell under the scan outputs' bound below (top-18).
set_case_analysis 0 [get_ports scan_clk]

# Sign-off holds test_mode at 0 as well. The layout flow reads this file
# with no SIGNOFF_MODE and leaves it free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
}

source [file join $constraints_dir lmon_common.sdc]

# ----------------------------------------------------------------------------
# SRAM derate
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, so its delays are derated by 10 % each
# way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------------
# Timed against the lane clock at the pin, so without at_mean_arrival.
foreach port $ports_of_chip {
    foreach lane $lanes {
        set prefix p${port}_rx
        set lane_inputs [get_ports [list ${prefix}_data_$lane\[*\] ${prefix}_sync_$lane\[*\]]]
        set_input_delay -clock ${prefix}_clk_$lane -max 430 $lane_inputs
        set_input_delay -clock ${prefix}_clk_$lane -min 0   $lane_inputs
    }
}

# ----------------------------------------------------------------------------
# Trace output on core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

set_output_delay {*}$core_side -max 500 [get_ports {trace_valid trace_data*}]
set_output_delay {*}$core_side -min 0   [get_ports {trace_valid trace_data*}]
set_input_delay  {*}$core_side -max 500 [get_ports trace_ready]
set_input_delay  {*}$core_side -min 0   [get_ports trace_ready]

# ----------------------------------------------------------------------------
# Register port on reg_clk
# ----------------------------------------------------------------------------
set reg_side [at_mean_arrival reg_clk]

set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_side -max 5500 $reg_inputs
set_input_delay {*}$reg_side -min 0    $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_side -max 5500 $reg_outputs
set_output_delay {*}$reg_side -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Every reset input is asynchronous and enters through reset synchronizers,
# at the top and in the partitions. The bound of one core_clk period from
# the pin, with no hold check, lets a release reach every synchronizer of a
# domain within one cycle.
set reset_inputs [get_ports {core_rst_n reg_rst_n p*_rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# A partition's own constraints give its lane reset pins 500 ps to their
# synchronizers and hold core_rst_n to 200 ps. Its timing view counts its
# clock insertion against that, which the bound above ignores, so the top's
# share ends at the partition pins 500 ps after the ports. Without it the
# top's part grew to 717 ps and the flat hierarchy missed the bound by
# 7.5 ps (top-17).
set_max_delay 500 -ignore_clock_latency -from $reset_inputs -to [get_pins {u_port*/core_rst_n u_port*/rx_rst_n_*}]

# ----------------------------------------------------------------------------
# Register handshake between reg_clk and core_clk
# ----------------------------------------------------------------------------
# The request and acknowledge levels cross through sync_cell. The request
# fields and the read data are held by their own side while the level that
# qualifies them passes two synchronizer stages. Every path of the handshake
# is bounded at one core_clk period, which keeps the held words settled
# before the receiving side takes them.

# Request level into core_clk
set request_sync [data_pins [clocked_registers core_clk $first_stage]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Acknowledge level into reg_clk
set acknowledge_sync [data_pins [clocked_registers reg_clk $first_stage]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Held request fields, taken on core_clk
set request_fields [data_pins [clocked_registers core_clk *.access_*]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_fields
set_false_path -hold -from [get_clocks reg_clk] -to $request_fields

# Held read data, taken on reg_clk
set read_data [data_pins [clocked_registers reg_clk *.reg_rdata*]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $read_data
set_false_path -hold -from [get_clocks core_clk] -to $read_data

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
    set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}
