# ============================================================================
# lmon_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The partitions' timing views carry their shift clocking from their own
# scan_clk pins, so the clock exists at its port alone.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Shift mode: every clock mux selects scan_clk, every reset synchronizer
# holds its output inactive and every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held at 0 in shift. Every domain then runs on
# scan_clk through its own clock mux, and the partitions' functional clock
# pins, which their views mark as clocks, carry a constant.
set_case_analysis 0 [get_ports {core_clk p*_rx_clk_*}]

source [file join $constraints_dir lmon_common.sdc]

# ----------------------------------------------------------------------------
# SRAM derate
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, so its delays are derated by 10 % each
# way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports on scan_clk
# ----------------------------------------------------------------------------
# The tester takes 40 % of the period on each side.
source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

set clock_inputs [get_ports {scan_clk core_clk reg_clk p*_rx_clk_*}]
set held_inputs  [get_ports {test_mode scan_en}]
set shift_inputs [all_inputs]
foreach port [concat $clock_inputs $held_inputs] {
    set shift_inputs [delete_from_list $shift_inputs $port]
}
set_input_delay {*}$scan_side -max 4000 $shift_inputs
set_input_delay {*}$scan_side -min 0    $shift_inputs

set_output_delay {*}$scan_side -max 4000 [all_outputs]
set_output_delay {*}$scan_side -min 0    [all_outputs]
