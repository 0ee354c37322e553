# ============================================================================
# shift_hold.tcl : hold repair under the scan shift constraints
# ============================================================================
# The layout stages time the functional constraints, in which scan_clk
# does not exist. Scan inputs, chains and the reset pins' removal checks
# are timed on scan_clk only in shift, so their hold is repaired here, at
# SS and FF, before global routing.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 7_cts both

# ----------------------------------------------------------------------------
# Chains by clock leaf
# ----------------------------------------------------------------------------
source $flow_dir/scan_reorder.tcl

prepare_shift_timing
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Shift clock balance
# ----------------------------------------------------------------------------
# A first balance on placement estimates, which the stage on the global
# routes corrects.
balance_shift_branches fast

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
repair_hold $shift_hold_margin
adopt_new_cells
detailed_placement
check_placement -verbose

report_stage_timing 7_shift
save_checkpoint 7_shift
