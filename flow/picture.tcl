# ============================================================================
# picture.tcl : placed layout picture of one level
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen; LEVEL, DEF and IMAGE
# come from the environment.

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lmon"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# Supply rails and straps are left out, or they hide the cells.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(IMAGE)
