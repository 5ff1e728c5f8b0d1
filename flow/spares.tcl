# ============================================================================
# spares.tcl : spare cell clusters on a regular grid
# ============================================================================

# Each cluster holds one cell of every kind and a tie cell whose net holds
# every spare input low, the flop's clock too. Outputs stay open. A grid
# point that falls on a macro or off the rows moves to the nearest free
# point within reach, and is dropped if a cluster already stands nearer than
# half a pitch.
proc place_spare_clusters {block kinds tie_master pitch_x pitch_y offset_x offset_y reach} {
    set units  [$block getDbUnitsPerMicron]
    set margin [expr {round(1.0 * $units)}]

    set rows {}
    foreach row [$block getRows] {
        lappend rows [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax]
    }
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    set core [$block getCoreArea]
    set step [expr {round(0.5 * $units)}]
    set radius [expr {round($reach * $units)}]
    set room   [expr {round(3.0 * $units)}]
    set sites {}
    for {set y [expr {[$core yMin] + round($offset_y * $units)}]} {$y < [$core yMax]} {incr y [expr {round($pitch_y * $units)}]} {
        for {set x [expr {[$core xMin] + round($offset_x * $units)}]} {$x < [$core xMax]} {incr x [expr {round($pitch_x * $units)}]} {
            set best {}
            for {set dy -$radius} {$dy <= $radius} {incr dy $step} {
                for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {[llength $best] && $distance >= [lindex $best 0]} continue
                    if {[spare_point_free [expr {$x + $dx}] [expr {$y + $dy}] $rows $blocked $room]} {
                        set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
                    }
                }
            }
            if {![llength $best]} continue
            lassign $best - px py
            set crowded 0
            foreach site $sites {
                lassign $site sx sy
                if {abs($sx - $px) < $pitch_x * $units / 2 && abs($sy - $py) < $pitch_y * $units / 2} {
                    set crowded 1
                }
            }
            if {!$crowded} { lappend sites [list $px $py] }
        }
    }

    # Cells of a cluster are laid side by side, 2 um to a row, from the
    # point up, and legalization finds them free sites.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cluster 0
    set created {}
    foreach site $sites {
        lassign $site px py
        set prefix [format "spare_c%02d" $cluster]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $low }
        }
        set cells [list $tie]
        foreach {kind master_name} $kinds {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend cells $inst
        }
        set y [expr {($py / $row_height) * $row_height}]
        set x [expr {($px / $site_width) * $site_width}]
        set start $x
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            if {$x - $start > round(2.0 * $units)} {
                set x $start
                incr y $row_height
            }
        }
        lappend created {*}$cells
        incr cluster
    }
    puts [format "spares: %d clusters, %d cells" $cluster [llength $created]]
    return $created
}

# A point is free when a cluster's width to its right lies on a row and off
# every macro and blockage.
proc spare_point_free {x y rows blocked room} {
    set in_row 0
    foreach {x0 y0 x1 y1} $rows {
        if {$x >= $x0 && $x + $room <= $x1 && $y >= $y0 && $y < $y1} { set in_row 1; break }
    }
    if {!$in_row} { return 0 }
    foreach {x0 y0 x1 y1} $blocked {
        if {$x + $room >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# Only the spares move in legalization. Every other cell is locked for it,
# so that the clock tree and the repaired paths stay where they were.
proc legalize_spares {block cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Spares keep out of timing repair, apart from the flops, which the tree
# builder refuses to meet with that attribute.
proc hold_spares {cells} {
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
}
