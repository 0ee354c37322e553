# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 3_scan

global_placement -timing_driven -density $place_density

report_stage_timing 4_gplace
save_checkpoint 4_gplace
