# ============================================================================
# flat_timing.tcl : flat setup, hold and clock arrival across both levels
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set mode     $::env(MODE)
set report   [open $::env(REPORT) w]
set failed   0

# The timer alone has no thread setting.
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

proc verdict {name ok detail} {
    global report failed mode corner
    set line [format "%-4s %-19s %-5s %-2s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $mode $corner $detail]
    puts $line
    puts $report $line
    if {!$ok} { set failed 1 }
}

# ---------------------------------------------------------------- libraries
foreach tag {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $tag @ $corner] $group]
    }
}
foreach macro {fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)

# Linked from Liberty alone, so that the slice copies stay instances that
# read_spef -path can name.
link_design egress_sched

set slices [lsort [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "sched_slice" ? [get_full_name $cell] : [continue]}
}]]
if {[llength $slices] != 4} {
    error "expected 4 slice instances, found [llength $slices]"
}

# ---------------------------------------------------------------- parasitics
# Every slice copy takes the slice's own file under its instance path.
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
read_spef $::env(TOP_SPEF)
puts $report "parasitics: slice $::env(SLICE_SPEF), top $::env(TOP_SPEF)"

# ---------------------------------------------------------------- constraints
# Placed netlists have no clock tree yet, so their clocks stay ideal. Once a
# tree is built, port budgets follow the mean clock arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    source $::env(EXTRA_SDC)
}

# ---------------------------------------------------------------- annotation
# A driver without parasitics is timed as if its wire were ideal. Only
# drivers of nets without loads, such as unused inputs, may lack them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing 0
set drivers 0
set bare {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> drivers]} {
        set listing 1
    } elseif {[regexp {^Found} $line]} {
        set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
        set name [string trim $line]
        set driver [get_ports -quiet $name]
        if {![llength $driver]} { set driver [get_pins -quiet $name] }
        set loads 1
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
            set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
        }
        if {$loads} { lappend bare $name }
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    verdict parasitics 0 "no annotation report"
} else {
    verdict parasitics [expr {![llength $bare]}] \
        "[llength $bare] loaded drivers without parasitics[expr {[llength $bare] ? " ([join [lrange $bare 0 4] {, }])" : ""}], $drivers unannotated in all"
}

# ---------------------------------------------------------------- register groups
# Registers by owner: one group per slice copy and one for the top's own.
proc owner {pin} {
    set name [get_full_name $pin]
    foreach slice $::slices {
        if {[string first "$slice/" $name] == 0} { return $slice }
    }
    return top
}

set launch  [dict create]
set capture [dict create]
foreach pin [all_registers -clock_pins] {
    dict lappend launch [owner $pin] $pin
}
foreach pin [all_registers -data_pins] {
    dict lappend capture [owner $pin] $pin
}

# Worst slack and its path over a set of paths, or nothing when none exist.
proc worst_path {delay args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc describe {worst} {
    lassign $worst slack start end
    format "%+.1f ps (%s to %s)" $slack $start $end
}

# ---------------------------------------------------------------- all paths
foreach {name delay} {setup max hold min} {
    set worst [worst_path $delay]
    if {![llength $worst]} {
        verdict flat_$name 0 "no constrained path found"
        continue
    }
    verdict flat_$name [expr {[lindex $worst 0] >= 0}] [describe $worst]
}

# ---------------------------------------------------------------- boundary hold
# Paths that leave a slice copy, to another copy or to the top's registers.
foreach {name targets} {slice_to_slice slices slice_to_top top} {
    set worst {}
    foreach slice $slices {
        set ends {}
        foreach target [expr {$targets eq "top" ? "top" : $slices}] {
            if {$target ne $slice && [dict exists $capture $target]} {
                lappend ends {*}[dict get $capture $target]
            }
        }
        set found [worst_path min -from [dict get $launch $slice] -to $ends]
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
        }
    }
    if {![llength $worst]} {
        verdict hold_$name 0 "no path found"
        continue
    }
    verdict hold_$name [expr {[lindex $worst 0] >= 0}] [describe $worst]
}

# ---------------------------------------------------------------- clock arrival
# Insertion is the late arrival at a flop, derate included. Skew is the
# spread of arrivals taken midway between early and late, so that the
# derates do not count twice.
if {$mode eq "func" && !$::clock_tree_built} {
    verdict clock_insertion 0 "ideal clocks, the netlists hold no clock tree"
    verdict clock_skew 0 "ideal clocks, the netlists hold no clock tree"
} elseif {$mode eq "func"} {
    set insertion_limit 595.0
    set skew_limit      100.0
    set flops 0
    set latest   {}
    set earliest {}
    set midpoints {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        incr flops
        set middle [expr {($late + $early) / 2.0}]
        if {![llength $latest] || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
        if {![llength $earliest] || $middle < [lindex $earliest 0]} { set earliest [list $middle [get_full_name $pin]] }
        lappend midpoints $middle
    }
    if {!$flops} {
        verdict clock_insertion 0 "no core flop found"
        verdict clock_skew 0 "no core flop found"
    } else {
        lassign $latest late late_pin
        lassign $earliest early early_pin
        set spread [expr {[tcl::mathfunc::max {*}$midpoints] - $early}]
        verdict clock_insertion [expr {$late <= $insertion_limit}] \
            [format "%.1f ps (limit %.0f) at %s, %d flops" $late $insertion_limit $late_pin $flops]
        verdict clock_skew [expr {$spread <= $skew_limit}] \
            [format "%.1f ps (limit %.0f), earliest %.1f ps at %s" $spread $skew_limit $early $early_pin]
    }
}

close $report
exit $failed
