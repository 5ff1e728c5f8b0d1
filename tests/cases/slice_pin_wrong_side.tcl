# ============================================================================
# slice_pin_wrong_side.tcl : moves grant_valid to the slice's north edge
# ============================================================================

source [file join [file dirname [info script]] .. .. flow sched_slice settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

# The pin keeps its x and its M5 shape and goes to the opposite edge.
set block [ord::get_db_block]
set top   [[$block getDieArea] yMax]
foreach bpin [[$block findBTerm grant_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer  [$box getTechLayer]
        set bounds [list [$box xMin] [expr {$top - [$box dy]}] [$box xMax] $top]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm grant_valid]]
odb::dbBox_create $bpin $layer {*}$bounds
$bpin setPlacementStatus PLACED

write_def $::env(DEF_OUT)
