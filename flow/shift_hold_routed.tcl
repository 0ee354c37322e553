# ============================================================================
# shift_hold_routed.tcl : shift hold repair on the global routes
# ============================================================================
# Setup repair and design repair on the global routes time the functional
# constraints only, in which the scan outputs have no hold check, and they
# undid part of the shift repair there. Hold is repaired once more under
# the shift constraints before detailed routing. Both modes are loaded, so
# that the hold cells keep the functional setup margin: timed under the
# shift constraints alone, whose period is 10 ns, they had taken 380 ps
# from functional paths and 490 ps from the scan output bounds.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 8_groute both both

set_mode shift
prepare_shift_timing
set_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

global_route -start_incremental

# The branches are balanced again on the global routes before the repair.
set_mode shift
balance_shift_branches shift_fast global_routing _routed
set_mode func
estimate_parasitics -global_routing

repair_hold $shift_hold_margin $route_setup_margin
adopt_new_cells
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing 8_shift_func global_routing [mode_scenes func]
set_mode shift
report_stage_timing 8_shift none [mode_scenes shift]
set_mode func
save_checkpoint 8_shift
