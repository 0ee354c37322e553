# ============================================================================
# synth.tcl : gatesyn synthesis of lmon_port and lmon
# ============================================================================
# Run as: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC BLOCK_LIB RTL_FILES..
# BLOCK_LIB is the slow timing view of the hardened partition, or "-".

lassign $argv level out_dir sdc block_lib
set rtl_files [lrange $argv 4 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------
# Flip-flops come from LVT alone, so that the scan twins of the flow's
# swap share one threshold. RVT stays readable for the ICGx1 wrappers.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Macros last: the first library sets the time unit.
if {$level eq "lmon"} {
    read_liberty $lib_dir/fakeram_256x64.lib
    if {$block_lib ne "-"} {
        read_liberty $block_lib
    }
}

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan swap needs a DFFHQN of each flop.
# The x1p and xp cells crowd pins on one track.
set_dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_R
    DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names and are neither merged nor dropped as
# constants, so that the sign-off rtl check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

if {$level eq "lmon"} {
    read_rtl -blackbox lmon_port
}
read_rtl -top $level {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results
report_estimate -path_count 4
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_timing.rpt
