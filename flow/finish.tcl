# ============================================================================
# finish.tcl : fillers, the final database and its parasitics
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_checkpoint 10_eco both

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $build_dir/final.drc.rpt
check_antennas -report_file $build_dir/final.antenna.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_checkpoint final

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------
# The timer takes the extraction only through the SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage_clocks final
report_stage_timing final none
