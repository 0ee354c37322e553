# ============================================================================
# detail_place.tcl : design repair, legal placement and setup repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 5_stitch

# Every switching port gets a buffer of its own, which later repairs keep.
set_opt_config -keep_port_buffers 1
buffer_ports

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
adopt_new_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
adopt_new_cells
detailed_placement
improve_placement
check_placement -verbose

report_stage_timing 6_place
save_checkpoint 6_place
