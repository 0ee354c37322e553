# ============================================================================
# bad_settings.tcl : partition settings that break the floorplan targets
# ============================================================================
# Read by the floorplan check against bad_floorplan.def, which must fail.

set core_utilization   0.70
set lane_count         8
set signal_layers      M2-M7
set supply_pin_layer   M6
set scan_chains        {core_clk {0}}
set sync_first_stage   {*.first_stage*}
