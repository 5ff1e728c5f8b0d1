# ============================================================================
# check_slice_layout.tcl : slice floorplan, pin, macro and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow sched_slice settings.tcl]
set stage  $::env(CHECK_STAGE)
set report [open $::env(CHECK_REPORT) a]
set failed 0

proc verdict {name ok detail} {
    global report failed stage
    set line [format "%-4s %-9s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $stage $name $detail]
    puts $line
    puts $report $line
    if {!$ok} { set failed 1 }
}

# ---------------------------------------------------------------- layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
    }
}

# ---------------------------------------------------------------- outline
# The core is held at its release 1.0 size, and the netlist must fit it at no
# more than the floorplan's ceiling of starting utilization.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set percent [expr {100.0 * $area / $core_area}]
    set held [expr {[$core dx] == round($core_width * $dbu) && [$core dy] == round($core_height * $dbu)}]
    verdict core_held $held [format "core %.3f x %.3f um (held at %.3f x %.3f)" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_width $core_height]
    verdict utilization [expr {$percent <= 100.0 * $max_start_utilization}] \
        [format "%.2f%% of %.1f um2 (at most %.0f%%)" $percent [expr {$core_area / $dbu / $dbu}] [expr {100.0 * $max_start_utilization}]]
}

# ---------------------------------------------------------------- macros
# Seven SRAMs, each inside the core with a halo, and each turned so that its
# pin edge (west in R0) faces the middle of the slice.
verdict macro_count [expr {[llength $macros] == 7}] "[llength $macros] SRAMs"
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set name  [$inst getName]
    set box   [$inst getBBox]
    set halo  [$inst getHalo]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict macro_inside $inside $name
    verdict macro_halo [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) > 0}] $name
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x}]
    set wanted [expr {$west ? "MY" : "R0"}]
    verdict macro_orient [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient] (wanted $wanted)"
    verdict macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
}

set overlaps {}
foreach inst $macros {
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$inst getName] and [$other getName]"
        }
    }
}
verdict macro_overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [join $overlaps ", "] : "no two SRAMs overlap"}]

# ---------------------------------------------------------------- pins
# Planned edges by data flow, and the clock at the middle of the north edge.
set sides {
    south {qm_evt_* grant_*}
    north {clk rst_n slice_id* port_credit* pfc_* time_now* profile_*}
    west  {ring_in_* scan_en scan_in*}
    east  {ring_out_* scan_out*}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -real -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    set planned ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set planned $side }
        }
    }
    if {$planned ne $edge} { lappend misplaced "$name on $edge (planned [expr {$planned eq "" ? "none" : $planned}])" }
    if {$name eq "clk"} {
        set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
        verdict clock_pin [expr {$edge eq "north" && $offset <= 1.0}] [format "%.2f um from the middle of the %s edge" $offset $edge]
    }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced ", "] : "$signal_pins pins on their planned edges"}]

# ---------------------------------------------------------------- routing layers
# Signals, supplies and pins stay on M1 to M5. The slice's supply pins are on
# M5, where the top's M6 straps land.
proc layer_number {name} { regsub {^M} $name {} }
verdict layer_settings [expr {[layer_number [lindex [split $signal_layers -] end]] <= 5 && [layer_number [lindex [split $clock_layers -] end]] <= 5}] \
    "signals $signal_layers, clock $clock_layers"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[regexp {^M(\d)$} $layer -> level] && $level > 5} { lappend high "[$net getName] $layer" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M(\d)$} $layer -> level] && $level > 5} { lappend high "[$bterm getName] $layer" }
        }
    }
}
verdict layers [expr {![llength $high]}] [expr {[llength $high] ? [join [lsort -unique $high] ", "] : "supplies and pins on M1 to M5"}]
if {$stage eq "placed"} {
    set supply_pins [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? $bterm : [continue]}}]
    set supply_layers [lsort -unique [lmap bterm $supply_pins {
        [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
    }]]
    verdict supply_pins [expr {[llength $supply_pins] == 2 && $supply_layers eq "M5"}] "[llength $supply_pins] supply ports on $supply_layers"
}

# ---------------------------------------------------------------- scan
# Every flop is a scan flop, and each chain runs from scan_in[i] through its
# flops to scan_out[i], through buffers only, and every flop is on one chain.
if {$stage eq "placed"} {
    set plain [lmap inst $cells {expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
    set flops [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    verdict scan_flops [expr {![llength $plain] && [llength $flops]}] \
        "[llength $flops] SDFH flops, [llength $plain] plain flops[expr {[llength $plain] ? " ([lrange $plain 0 4] ..)" : ""}]"

    # The next flop's scan input, or a scan output port, that a net leads to
    # through buffers.
    proc next_stop {net} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|HB)} $master]} { lappend buffers $inst }
        }
        foreach inst $buffers {
            set stop [next_stop [[$inst findITerm Y] getNet]]
            if {[llength $stop]} { return $stop }
        }
        return {}
    }

    set on_chain 0
    set broken {}
    set lengths {}
    set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stop [next_stop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set length 0
        while {[lindex $stop 0] eq "flop" && $length <= [llength $flops]} {
            incr length
            set stop [next_stop [[[lindex $stop 1] findITerm QN] getNet]]
        }
        incr on_chain $length
        if {$stop ne [list port "scan_out\[$chain\]"]} { lappend broken "chain $chain ends at [expr {[llength $stop] ? $stop : "nothing"}] after $length flops" }
        lappend lengths $length
    }
    verdict scan_chains [expr {$chains > 0 && ![llength $broken] && $on_chain == [llength $flops]}] \
        [expr {[llength $broken] ? [join $broken ", "] : "$chains chains of [join $lengths /] flops"}]
}

close $report
exit $failed
