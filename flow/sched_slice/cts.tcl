# ============================================================================
# cts.tcl : slice clock tree and timing repair behind it
# ============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $build/4_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, and hold repair would pay for the gap. Their
# clock pins leave the net here and join the register tree after it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# ---------------------------------------------------------------- tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# ---------------------------------------------------------------- SRAMs on the register tree
# An SRAM clock pin loads as much as forty registers, which would slow any
# leaf it joined. Each SRAM therefore gets a buffer of its own, fed from the
# net that feeds the nearest leaf buffer of the ungated tree, so that it
# sits at the same depth as the registers around it.
proc ungated_leaf_buffers {net inverted} {
    set leaves {}
    set drives_registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set drives_registers 1
        } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            lappend leaves {*}[ungated_leaf_buffers [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
    }
    if {$drives_registers && !$inverted && $driver ne ""} {
        lappend leaves $driver
    }
    return $leaves
}

set leaf_buffers [ungated_leaf_buffers $clock_net 0]
set sram_pins_by_inst [dict create]
foreach iterm $sram_clock_pins {
    dict lappend sram_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_pins_by_inst {
    set sram [$block findInst $name]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach iterm $pins {
        $iterm connect $feed
    }

    # The buffer stands just outside the halo, on the side of the pins.
    set box [$sram getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set step [expr {($macro_halo + 1.0) * [$block getDbUnitsPerMicron]}]
    set bx [expr {$x > $middle ? [$box xMax] + $step : [$box xMin] - $step}]
    set load_pins [lmap iterm $pins {get_pins "[get_full_name [get_cells $name]]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins \
        -location [list [expr {$bx / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    puts [format "sram clock: %s from the feed of %s, %.1f um away" $name [$nearest getName] [expr {$best / 1000.0}]]
}

# ---------------------------------------------------------------- budgets on the tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage 5_tree

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- report
estimate_parasitics -placement
report_stage 5_cts

# ---------------------------------------------------------------- save
write_db  $build/5_cts.odb
write_def $build/5_cts.def
