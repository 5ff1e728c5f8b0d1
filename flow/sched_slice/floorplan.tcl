# ============================================================================
# floorplan.tcl : slice outline, macros and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design sched_slice
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die is slices * (w + 2 margins) + bands wide and h + 2 margins + bands
# tall, with w * h the core area, and its aspect sets the core width w.
set linear [expr {$slices * 2 * $core_margin + $die_side_bands + $top_region_width - $die_aspect * (2 * $core_margin + $die_edge_bands)}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 4.0 * $slices * $die_aspect * $core_area)) / (2.0 * $slices)}]

foreach lib [[ord::get_db] getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_top    [expr {$core_margin + $core_height}]
set core_right  [expr {$core_margin + $core_width}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# ---------------------------------------------------------------- macros
# The state banks serve the grant stage and the refill, and line the west and
# east edges of the lower half. A configuration bank sits above them on each
# side near the ring pins, and the pause memory sits above the west one, next
# to the PFC and timebase pins. Every macro turns its pin edge towards the
# core: MY on the west edge and R0 on the east edge.
set state_banks  {}
set config_banks {}
set pause_memory {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch -glob -- [[$inst getMaster] getName]:$name {
        fakeregfile_32x46:*      { lappend state_banks $name }
        fakeram7_64x28:*pause*   { lappend pause_memory $name }
        fakeram7_64x28:*         { lappend config_banks $name }
    }
}
set state_banks  [lsort -dictionary $state_banks]
set config_banks [lsort -dictionary $config_banks]
if {[llength $state_banks] != 4 || [llength $config_banks] != 2 || [llength $pause_memory] != 1} {
    error "floorplan: expected 4 state banks, 2 configuration banks and 1 pause memory"
}

# Stacks macros upwards from the core's lower corner on one side, each with
# its halo, and returns the top of the stack.
proc stack_macros {names side} {
    global block core_margin core_right macro_halo dbu
    set y $core_margin
    foreach name $names {
        set inst   [$block findInst $name]
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {$side eq "west"} {
            set x $core_margin
            set orient MY
        } else {
            set x [expr {floor(($core_right - $width) * 1000) / 1000}]
            set orient R0
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        set y [expr {$y + $height + 2 * $macro_halo}]
    }
    return [expr {$y - $macro_halo}]
}
set west_top [stack_macros [list {*}[lrange $state_banks 0 1] [lindex $config_banks 0] {*}$pause_memory] west]
set east_top [stack_macros [list {*}[lrange $state_banks 2 3] [lindex $config_banks 1]] east]

# ---------------------------------------------------------------- pins
# The clock enters at the middle of the north edge, where the H-tree's tap
# lands. Events and grants face the queue manager on the south edge, the
# links from the top and the port logic come from the north, and the ring
# runs from west to east.
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_north_south -location [list $middle $die_height] -force_to_die_boundary

set north_west "top:${pin_corner_keepout}-[expr {$middle - 1.0}]"
set north_east "top:[expr {$middle + 1.0}]-[expr {$die_width - $pin_corner_keepout}]"
set south_west "bottom:${pin_corner_keepout}-[expr {$middle - 1.0}]"
set south_east "bottom:[expr {$middle + 1.0}]-[expr {$die_width - $pin_corner_keepout}]"
set west_side  "left:[expr {$west_top + 1.0}]-[expr {$die_height - $pin_corner_keepout}]"
set east_side  "right:[expr {$east_top + 1.0}]-[expr {$die_height - $pin_corner_keepout}]"

foreach {region patterns} [list \
    $north_west {pfc_valid pfc_data*} \
    $north_west {time_now*} \
    $north_west {rst_n slice_id*} \
    $north_west {port_credit*} \
    $north_east {profile_req_*} \
    $north_east {profile_rsp_valid profile_rsp_data*} \
    $south_west {qm_evt_valid qm_evt_ready qm_evt_data*} \
    $south_east {grant_valid grant_data*} \
    $west_side  {ring_in_*} \
    $west_side  {scan_en scan_in*} \
    $east_side  {ring_out_*} \
    $east_side  {scan_out*}] {
    set_io_pin_constraint -pin_names [port_names $patterns] -region $region -group -order
}
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------- save
write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
