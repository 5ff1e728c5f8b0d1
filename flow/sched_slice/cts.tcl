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

# ---------------------------------------------------------------- SRAM clock gates
# Every SRAM port is clocked through a gate of its own, in its wrapper. The
# tree builder would put the gates on a tree of their own, clocked well ahead
# of the registers, and hold repair would pay for the gap. The gates leave
# the net here and join the register tree after it is built.
set sram_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend sram_gates [list $inst $load]
            break
        }
    }
}
foreach entry $sram_gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}

# ---------------------------------------------------------------- tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# ---------------------------------------------------------------- SRAM gates on the register tree
# An SRAM clock pin loads as much as forty registers, which would slow any
# leaf it joined. Each gate is therefore fed from the net that feeds the
# nearest leaf buffer of the ungated tree, so that its SRAM sits at the same
# depth as the registers around it. The gate is a strong low-threshold one,
# whose delay is about that of a leaf buffer. A slower gate clocks the SRAM
# late, and hold repair then buffers the setup-critical SRAM inputs.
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
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_gates {
    lassign $entry gate pin
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found x y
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
    [$gate findITerm CLK] connect $feed
    $gate swapMaster $gate_master

    # The gate stands just outside the halo, on the side of the pin.
    set box [$sram getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set step [expr {int(($macro_halo + 1.0) * $dbu)}]
    set gx [expr {$x > $middle ? [$box xMax] + $step : [$box xMin] - $step - [$gate_master getWidth]}]
    $gate setLocation $gx [expr {$y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts [format "sram clock: %s %s from the feed of %s, %.1f um away" [$gate getName] [[$pin getMTerm] getName] [$nearest getName] [expr {double($best) / $dbu}]]
}
detailed_placement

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
