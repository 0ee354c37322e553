# ============================================================================
# power_grid_lmon.tcl : M7 to M9 mesh, partitions and SRAMs
# ============================================================================
# Sourced by power_grid.tcl at the top, after the standard-cell grid.
# M6 and M8 both run east to west, so sparse M7 straps join them.

# ----------------------------------------------------------------------------
# Upper mesh over the whole die
# ----------------------------------------------------------------------------
# The kit's default via arrays break the V6 and V8 spacing rules, hence
# the cut pitches between M6 and M7 and between M8 and M9.
proc add_upper_mesh {grid pitch offset} {
    global m7_strap_width m7_strap_spacing m6_m7_cut_pitch
    add_pdn_stripe -grid $grid -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
        -pitch $pitch -offset $offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
    add_pdn_connect -grid $grid -layers {M7 M8}
}

add_upper_mesh core $m7_strap_pitch $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# ----------------------------------------------------------------------------
# Partitions: M6 supply pins up through dense M7 to the M8 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo {0 0 0 0}
add_upper_mesh partitions $m7_macro_pitch $m7_macro_offset

# ----------------------------------------------------------------------------
# SRAMs: M5, M6 and dense M7 straps over their M4 supply stripes
# ----------------------------------------------------------------------------
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master \
    -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_stripe -grid srams -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_upper_mesh srams $m7_macro_pitch $m7_macro_offset
