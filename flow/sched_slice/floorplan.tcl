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

# The outline is held at release 1.0, so that the slice's pins and the top's
# plan keep their places whatever the netlist. The netlist must still fit at
# no more than the starting utilization with a few points of room.
set core_top    [expr {$core_margin + $core_height}]
set core_right  [expr {$core_margin + $core_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization > $max_start_utilization} {
    error [format "floorplan: the netlist needs %.1f%% of the held core, more than %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $max_start_utilization}]]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]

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
# Every signal pin comes from the committed pin table: the clock at the
# middle of the north edge, where the H-tree's tap lands, events and grants
# on the south edge towards the queue manager, the links from the top and
# the port logic on the north edge, and the ring and scan from west to east.
# The table's first rows were the placer's choice at release 1.0.
source [file join [file dirname [info script]] .. pins.tcl]
place_pins_from_table $::env(PIN_TABLE)

# ---------------------------------------------------------------- save
write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
