# ============================================================================
# global_route.tcl : global routes, repair on routed wires, antennas
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 7_shift both

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/8_groute.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Each repair is followed by legal placement and an update of the routes
# that it touched.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
adopt_new_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
# Setup repair of the failing paths alone is a hook where the make include
# names one: sizing every cell for slack and area, the repair resized 5,002
# of the partition's cells for 3 failing ends on route-40, and at the top
# (top-69) its rebuilt cones left an edge slow enough that the power
# recovery after it took back every step, leaving 165 um2 of buffers.
proc repair_route_setup {} {
    global route_setup_margin
    if {[info exists ::env(ROUTE_SETUP_REPAIR)] && $::env(ROUTE_SETUP_REPAIR) ne ""} {
        source $::env(ROUTE_SETUP_REPAIR)
    } else {
        repair_timing -setup -setup_margin $route_setup_margin
    }
}
repair_route_setup

# A repair aimed at a margin can give up on an end that it judges out of
# reach and leave it below 0 ps, and the recovery below then took back
# every step (u_port0/core_rst_n at -39.9 ps, top-74). A second pass aims
# at 0 ps only.
if {[sta::worst_slack -max] < 0} {
    set route_setup_margin 0
    repair_route_setup
}
# The recovery keeps the setup slack that the repair above reached, up to
# recover_margin. Started with ends below its margin, it took back every
# step and removed none of the wire repair's buffers (top-69, top-71).
if {[info exists recover_power] && $recover_power > 0} {
    set reached [expr {max(0.0, floor([sta::worst_slack -max]))}]
    puts "global_route: recovery margin [expr {min($recover_margin, $reached)}] ps"
    repair_timing -recover_power $recover_power -setup_margin [expr {min($recover_margin, $reached)}]
}
repair_hold $route_hold_margin
adopt_new_cells
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
check_antennas -report_file $build_dir/8_groute.antenna.rpt

report_stage_timing 8_groute global_routing
save_checkpoint 8_groute
