# ============================================================================
# detail_place.tcl : design repair, legal placement and setup repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 5_stitch

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

report_stage_timing 6_place
save_checkpoint 6_place
