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

# buffer_ports skips inputs under case analysis, the scan inputs here. Long
# ones get buffers from the wire repair above; the rest get one of their own.
foreach port [get_ports -quiet scan_in*] {
    set net [get_nets -of_objects $port]
    set buffered 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set name port_buffer_[string map {[ _ ] _} [get_full_name $port]]
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $net -buffer_name $name -net_name $name
        puts "detail_place: $name on [get_full_name $port]"
    }
}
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
