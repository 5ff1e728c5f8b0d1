# ============================================================================
# pins.tcl : signal pins placed by name from a committed pin table
# ============================================================================

# Both levels place every signal pin from their table (doc/, one per level),
# so that no pin moves when the netlist changes. A row is
#
#   EDGE ORDER PIN LAYER POSITION
#
# with POSITION the pin's centre along its edge in um from the die's lower
# left corner, and ORDER its rank along the edge (west to east on the south
# and north edges, south to north on the west and east edges). The floorplan
# stops, listing every fault, on a line that is neither a row nor a comment,
# a signal port without a row, a row without a port, two rows for one pin, a
# pin on a layer that runs across its edge, a pin off its layer's tracks or
# off its edge, two pins on one track of one edge, or an order that does not
# follow the positions.

# Pin shapes as release 1.0 drew them: the layer's least width across the
# edge and 0.084 um into the die.
set pin_depth 0.084

proc pin_table_rows {path} {
    set rows {}
    set faults {}
    set number 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
            continue
        }
        if {$words eq {edge order pin layer position um}} {
            continue
        }
        if {[llength $words] != 5 || [lindex $words 0] ni {south north west east}
                || ![string is integer -strict [lindex $words 1]]
                || ![string is double -strict [lindex $words 4]]} {
            lappend faults "line $number is not a row: $line"
            continue
        }
        lappend rows $words
    }
    close $file
    return [list $rows $faults]
}

# Track positions in database units of one layer across the given axis.
proc pin_tracks {block layer axis} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    if {$axis eq "x"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

proc place_pins_from_table {path} {
    global pin_depth
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    lassign [pin_table_rows $path] rows faults

    # ports and rows, both ways
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set ports [$bterm getName] $bterm
        }
    }
    set seen {}
    foreach row $rows {
        set name [lindex $row 2]
        if {[dict exists $seen $name]} {
            lappend faults "two rows for $name"
        }
        dict set seen $name 1
        if {![dict exists $ports $name]} {
            lappend faults "row without a port: $name"
        }
    }
    foreach name [lsort -dictionary [dict keys $ports]] {
        if {![dict exists $seen $name]} {
            lappend faults "port without a row: $name"
        }
    }

    # layer, track, edge and order of each row
    set tracks {}
    set on_edge {}
    set placements {}
    foreach row $rows {
        lassign $row edge order name layer_name position
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            lappend faults "$name: $layer_name is no routing layer"
            continue
        }
        set across [expr {$edge in {south north} ? "VERTICAL" : "HORIZONTAL"}]
        if {[$layer getDirection] ne $across} {
            lappend faults "$name: $layer_name runs [string tolower [$layer getDirection]], across the $edge edge it must run [string tolower $across]"
            continue
        }
        set along [expr {round($position * $dbu)}]
        if {abs($position * $dbu - $along) > 1e-6 * $dbu} {
            lappend faults "$name: $position um is finer than the database unit"
            continue
        }
        if {$edge in {south north}} {
            set low [$die xMin]; set high [$die xMax]; set axis x
        } else {
            set low [$die yMin]; set high [$die yMax]; set axis y
        }
        if {$along <= $low || $along >= $high} {
            lappend faults "$name: $position um lies off the $edge edge"
            continue
        }
        set key $layer_name/$axis
        if {![dict exists $tracks $key]} {
            dict set tracks $key [pin_tracks $block $layer $axis]
        }
        if {[lsearch -exact -integer -sorted -increasing [dict get $tracks $key] $along] < 0} {
            lappend faults "$name: $position um is off the $layer_name tracks"
            continue
        }
        set slot $edge/$layer_name/$along
        if {[dict exists $on_edge $slot]} {
            lappend faults "$name and [dict get $on_edge $slot] share one $layer_name track at $position um on the $edge edge"
            continue
        }
        dict set on_edge $slot $name
        lappend placements [list $edge $along $order $name $layer $position]
    }
    foreach edge {south north west east} {
        set rank 0
        foreach placement [lsort -integer -index 1 [lsearch -all -inline -index 0 $placements $edge]] {
            incr rank
            if {[lindex $placement 2] != $rank} {
                lappend faults "[lindex $placement 3]: order [lindex $placement 2], position gives $rank on the $edge edge"
            }
        }
    }

    if {[llength $faults]} {
        foreach fault $faults {
            puts "pin table: $fault"
        }
        error "pin table [file tail $path]: [llength $faults] faults, no pin placed"
    }

    # pins, each by name
    set die_width  [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    foreach placement $placements {
        lassign $placement edge along order name layer position
        set width [expr {double([$layer getWidth]) / $dbu}]
        switch $edge {
            south { set location [list $position 0];           set size [list $width $pin_depth] }
            north { set location [list $position $die_height]; set size [list $width $pin_depth] }
            west  { set location [list 0 $position];           set size [list $pin_depth $width] }
            east  { set location [list $die_width $position];  set size [list $pin_depth $width] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    }

    # Every pin must have landed where its row puts it.
    set moved 0
    foreach placement $placements {
        lassign $placement edge along order name layer position
        set bterm [dict get $ports $name]
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            puts "pin table: $name has [llength $bpins] shapes"
            incr moved
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set centre [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {$centre != $along} {
            puts "pin table: $name landed at [expr {double($centre) / $dbu}] um, its row says $position"
            incr moved
        }
    }
    if {$moved} {
        error "pin table [file tail $path]: $moved pins not where their rows put them"
    }
    puts "pin table: [llength $placements] signal pins placed from [file tail $path]"
}
