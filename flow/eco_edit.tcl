# ============================================================================
# eco_edit.tcl : netlist edits on spare cells for metal changes
# ============================================================================

# Instances by name as the RTL gives it (the database escapes brackets),
# with * as the only wildcard
proc eco_index {block} {
    set ::eco_block   $block
    set ::eco_names   [lmap inst [$block getInsts] {$inst getName}]
    set ::eco_plain   [lmap name $::eco_names {string map {\\ {}} $name}]
    set ::eco_touched {}
    set ::eco_used    {}
}

proc eco_inst {pattern} {
    set found [lsearch -all -glob $::eco_plain [string map {[ \\[ ] \\]} $pattern]]
    if {[llength $found] != 1} {
        error "eco: $pattern names [llength $found] cells"
    }
    return [$::eco_block findInst [lindex $::eco_names [lindex $found 0]]]
}

proc eco_output {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driver"
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry a register's own value behind its buffers and inverters.
# Flops of the kit hold QN, which counts as one inversion.
proc eco_register_tree {flop} {
    set nets {}
    set frontier [list [list [eco_output $flop QN] 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net true
            if {$true} { dict set nets [$net getName] 1 }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    set flip 0
                } elseif {[regexp {^INV} $master]} {
                    set flip 1
                } else {
                    continue
                }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [expr {$true ^ $flip}]]
                    }
                }
            }
        }
        set frontier $next
    }
    if {![dict size $nets]} { error "eco: no net carries [$flop getName]" }
    return $nets
}

# Moves a pin to another net, and marks both nets for routing. A cell that
# is kept from repair keeps that mark.
proc eco_move {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_touched $net
    $inst setDoNotTouch $kept
}

# Takes the free spare of the kinds given that is nearest to the cells that
# it will serve (the drivers of its inputs unless named), joins its inputs
# in pin order, and returns its new output net. Pins beyond the inputs stay
# on the tie net, so an AO21 or AO22 with its B pins low serves as an AND2.
proc eco_gate {kinds name inputs {near {}}} {
    if {![llength $near]} {
        set near [lmap net $inputs {eco_driver $net}]
    }
    set xs 0
    set ys 0
    foreach inst $near {
        lassign [eco_center $inst] x y
        incr xs $x
        incr ys $y
    }
    set target [list [expr {$xs / [llength $near]}] [expr {$ys / [llength $near]}]]

    set best ""
    foreach candidate [lsearch -all -inline -regexp $::eco_names "^spare_c\[0-9\]+_([join $kinds |])\$"] {
        if {$candidate in $::eco_used} continue
        set inst [$::eco_block findInst $candidate]
        lassign [eco_center $inst] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} { error "eco: no free spare of $kinds for $name" }
    set spare [lindex $best 1]
    lappend ::eco_used [$spare getName]

    set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
        [lmap iterm [$spare getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {[llength $pins] < [llength $inputs]} {
        error "eco: [$spare getName] has [llength $pins] inputs, $name needs [llength $inputs]"
    }
    foreach iterm [lrange $pins 0 [llength $inputs]-1] net $inputs {
        eco_move $iterm $net
    }
    set output [odb::dbNet_create $::eco_block eco_$name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} { eco_move $iterm $output }
    }
    lappend ::eco_touched $output
    puts [format "eco: %-16s on %-18s %s, %.1f um from its cells" $name [$spare getName] \
        [[$spare getMaster] getName] [expr {[lindex $best 0] / double([$::eco_block getDbUnitsPerMicron])}]]
    return $output
}

# Every touched net loses its wire, so that the router lays it anew.
proc eco_unroute {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Routes the touched nets. Where the router leaves a violation, the signal
# nets of the cells within 2 um of it lose their wires too and the router
# runs again, up to three rounds, because a pin in a crowded row can need
# its neighbours moved aside.
proc eco_route {report args} {
    set ::eco_touched [lsort -unique $::eco_touched]
    eco_unroute $::eco_touched
    puts "eco: [llength $::eco_touched] nets to route"
    global_route -end_incremental
    set units [$::eco_block getDbUnitsPerMicron]
    for {set round 1} {1} {incr round} {
        detailed_route -output_drc $report {*}$args
        set markers [eco_markers $report]
        if {![llength $markers]} return
        if {$round == 3} {
            error "eco: [llength $markers] violations left after $round rounds, see $report"
        }
        set freed {}
        foreach box $markers {
            lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
            set margin [expr {2 * $units}]
            foreach inst [$::eco_block getInsts] {
                set cell [$inst getBBox]
                if {[$cell xMax] < $x0 - $margin || [$cell xMin] > $x1 + $margin ||
                    [$cell yMax] < $y0 - $margin || [$cell yMin] > $y1 + $margin} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                        lappend freed $net
                    }
                }
            }
        }
        set freed [lsort -unique $freed]
        lappend ::eco_touched {*}$freed
        set ::eco_touched [lsort -unique $::eco_touched]
        global_route -start_incremental
        eco_unroute $freed
        global_route -end_incremental
        puts "eco: round [expr {$round + 1}] frees [llength $freed] nets around [llength $markers] violations"
    }
}

# Violation boxes of a router report, in um
proc eco_markers {report} {
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $file
    return $boxes
}

# Spares taken, with the distance from each to its loads, and the nets
# routed again.
proc eco_report {file} {
    set units [$::eco_block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out [format "%-18s %-22s %-22s %s" spare master net "loads (Manhattan distance, um)"]
    foreach name $::eco_used {
        set spare [$::eco_block findInst $name]
        lassign [eco_center $spare] x y
        set net ""
        set loads {}
        foreach iterm [$spare getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [eco_center [$load getInst]] lx ly
                lappend loads [format "%s/%s %.1f" [[$load getInst] getName] [[$load getMTerm] getName] \
                    [expr {(abs($lx - $x) + abs($ly - $y)) / double($units)}]]
            }
        }
        puts $out [format "%-18s %-22s %-22s %s" $name [[$spare getMaster] getName] [$net getName] [join $loads ", "]]
    }
    puts $out ""
    puts $out "nets routed again: [llength $::eco_touched]"
    foreach net $::eco_touched {
        puts $out "  [$net getName]"
    }
    close $out
}
