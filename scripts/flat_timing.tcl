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

proc note {line} {
    puts $line
    puts $::report $line
}

proc verdict {name ok detail} {
    global failed mode corner
    note [format "%-4s %-19s %-5s %-2s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $mode $corner $detail]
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

# ---------------------------------------------------------------- die ports
# Once the tree is built, every die-port path must launch or capture on a
# virtual clock at the mean arrival. A path referred to clk or hclk would
# take a common clock path off, which the neighbour behind the pin never
# shares with the block's tree.
if {$::clock_tree_built} {
    set virtual [lmap clock [all_clocks] { expr {[get_property $clock is_virtual] ? [get_name $clock] : [continue]} }]
    foreach {name delay} {setup max hold min} {
        set referred {}
        set count 0
        foreach {side port filter} [list startpoint_clock startpoint [list -from [all_inputs -no_clocks]] \
                                         endpoint_clock endpoint [list -to [all_outputs]]] {
            foreach path [find_timing_paths -path_delay $delay {*}$filter -group_path_count 100000 -endpoint_path_count 1] {
                incr count
                set clock [get_property $path $side]
                if {$clock eq "" || [get_name $clock] ni $virtual} {
                    lappend referred [get_full_name [get_property $path $port]]
                }
            }
        }
        set worst [worst_path $delay -from [all_inputs -no_clocks]]
        set out   [worst_path $delay -to [all_outputs]]
        if {![llength $worst] || ([llength $out] && [lindex $out 0] < [lindex $worst 0])} {
            set worst $out
        }
        if {!$count || ![llength $worst]} {
            verdict ports_$name 0 "no die-port path found"
            continue
        }
        verdict ports_$name [expr {[lindex $worst 0] >= 0 && ![llength $referred]}] \
            "[describe $worst], $count port paths, [llength $referred] not on a virtual clock[expr {[llength $referred] ? " ([join [lrange $referred 0 2] {, }])" : ""}]"
    }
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

# ---------------------------------------------------------------- slice port groups
# Worst slack through each group of slice pins over the four copies. These
# lines inform the integration notes and carry no verdict.
foreach group {qm_evt_* port_credit* rst_n grant_* pfc_* time_now* profile_* ring_* scan_*} {
    foreach direction {input output} {
        set pins [get_pins -quiet -filter "direction == $direction" [lmap slice $slices {string cat $slice/$group}]]
        if {![llength $pins]} continue
        set slacks {}
        foreach delay {max min} {
            set worst [worst_path $delay -through $pins]
            if {[llength $worst]} {
                lappend slacks [format %+.1f [lindex $worst 0]]
            } else {
                lappend slacks none
            }
        }
        note [format "INFO group %-12s %-6s %-5s %-2s setup %8s hold %8s" $group $direction $mode $corner {*}$slacks]
    }
}

# ---------------------------------------------------------------- clock arrival
# Insertion is the latest late arrival, derates applied, at a clock pin of any
# core-clock register or SRAM. Skew is the latest late arrival less the earliest
# early arrival over the core-clock flops of the slices and the top, less the
# difference between late and early arrival at the output of the root cell,
# which all of them share.
if {$mode eq "func" && !$::clock_tree_built} {
    verdict clock_insertion 0 "ideal clocks, the netlists hold no clock tree"
    verdict clock_skew 0 "ideal clocks, the netlists hold no clock tree"
} elseif {$mode eq "func"} {
    set insertion_limit 595.0
    set skew_limit      100.0
    set core_clock      [get_clocks clk]

    # Clock pins
    # The timer lists only the read clock of a two-port SRAM among the
    # register pins, so every SRAM adds its other core-clock pins.
    set sinks [dict create]
    set flops [dict create]
    set memories {}
    foreach pin [all_registers -clock $core_clock -rise_clock $core_clock -edge_triggered -clock_pins] {
        dict set sinks $pin 1
        if {[get_property [$pin instance] is_memory]} {
            lappend memories [$pin instance]
        } else {
            dict set flops $pin 1
        }
    }
    foreach pin [get_pins -quiet -of_objects [lsort -unique $memories] -filter "direction == input"] {
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set sinks $pin 1
        }
    }

    # Common root
    # The root is the one leaf cell that the clk port drives. Without one, the
    # common path ends at the port and nothing is taken off.
    set root_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
    set root_output {}
    if {[llength $root_loads] == 1 && ![get_property [[lindex $root_loads 0] instance] is_hierarchical]} {
        set root_output [get_pins -of_objects [[lindex $root_loads 0] instance] -filter "direction == output"]
    }

    # Late and early arrivals, with derates and then without
    # The derates are removed for the nominal spread, so nothing may be timed
    # after this section.
    set arrivals [dict create]
    set missing  [dict create]
    foreach derates {applied none} {
        if {$derates eq "none"} { unset_timing_derate }
        set latest      {}
        set latest_flop {}
        set earliest    {}
        set total       0.0
        foreach pin [dict keys $sinks] {
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                dict set missing [get_full_name $pin] 1
                continue
            }
            if {![llength $latest] || $late > [lindex $latest 0]} {
                set latest [list $late $pin]
            }
            if {![dict exists $flops $pin]} continue
            set total [expr {$total + $late}]
            if {![llength $latest_flop] || $late > [lindex $latest_flop 0]} {
                set latest_flop [list $late $pin]
            }
            if {![llength $earliest] || $early < [lindex $earliest 0]} {
                set earliest [list $early $pin]
            }
        }
        set common 0.0
        if {[llength $root_output] == 1} {
            set common [expr {[get_property $root_output arrival_max_rise] - [get_property $root_output arrival_min_rise]}]
        }
        dict set arrivals $derates [list {*}$latest {*}$latest_flop {*}$earliest $common]
        set mean_arrival [expr {[dict size $flops] ? $total / [dict size $flops] : 0.0}]
    }

    # Verdicts
    if {[dict size $missing]} {
        set detail "no clock arrival at [dict size $missing] clock pins ([join [lrange [dict keys $missing] 0 2] {, }])"
        verdict clock_insertion 0 $detail
        verdict clock_skew 0 $detail
    } elseif {![dict size $flops]} {
        verdict clock_insertion 0 "no core-clock flop found"
        verdict clock_skew 0 "no core-clock flop found"
    } else {
        lassign [dict get $arrivals applied] insertion insertion_pin late late_pin early early_pin common
        lassign [dict get $arrivals none] - - plain_late - plain_early - plain_common
        set skew   [expr {$late - $early - $common}]
        set spread [expr {$plain_late - $plain_early - $plain_common}]
        if {[llength $root_output] == 1} {
            set root [format "%.1f ps common to %s" $common [get_full_name $root_output]]
        } else {
            set root "no common path taken off, the clk port drives [llength $root_loads] pins"
        }
        verdict clock_insertion [expr {$insertion <= $insertion_limit}] \
            [format "%.1f ps (limit %.0f) at %s, %d clock pins" $insertion $insertion_limit [get_full_name $insertion_pin] [dict size $sinks]]
        note [format "INFO clock_latency       %-5s %-2s nominal %.1f to %.1f ps, mean %.1f ps over the core-clock flops" \
                  $mode $corner $plain_early $plain_late $mean_arrival]
        verdict clock_skew [expr {$skew <= $skew_limit}] \
            [format "%.1f ps (limit %.0f), nominal %.1f ps, latest %.1f ps at %s, earliest %.1f ps at %s, %s, %d flops" \
                 $skew $skew_limit $spread $late [get_full_name $late_pin] $early [get_full_name $early_pin] $root [dict size $flops]]
    }
}

close $report
exit $failed
