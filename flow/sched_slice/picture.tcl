# ============================================================================
# picture.tcl : picture of the routed slice
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $build/final/sched_slice.def

# Supplies and fill would hide the signal wiring.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/*} false} \
    $build/final/sched_slice.png
