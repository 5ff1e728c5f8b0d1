# ============================================================================
# endpoint_classes.tcl : setup misses of a routed level by path class
# ============================================================================

source $::env(LOADER)
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- classes
proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[$end is_top_level_port]} {
        return "register to output port"
    }
    set sink [get_property [$end instance] ref_name]
    if {[string match fake* $sink]} {
        return "into an SRAM"
    }
    if {[string match ICG* $sink]} {
        return "clock gate enable"
    }
    if {[$start is_top_level_port]} {
        set name [get_full_name $start]
        return [expr {[string match rst_n* $name] ? "reset input to register" : "input port to register"}]
    }
    set source [get_property [$start instance] ref_name]
    if {[string match fake* $source]} {
        return "out of an SRAM"
    }
    if {[string match sched_slice* $source] || [string match sched_slice* $sink]} {
        return "slice to top or back"
    }
    return "register to register"
}

# ---------------------------------------------------------------- report
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
set counts [dict create]
set worst  [dict create]
foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts [format "endpoints %d missing setup at %s" [llength $paths] $::env(SDC)]
puts [format "%-26s %9s %10s  %s" class endpoints "worst, ps" "worst path"]
foreach class [lsort [dict keys $counts]] {
    lassign [dict get $worst $class] slack start end
    puts [format "%-26s %9d %10.1f  %s to %s" $class [dict get $counts $class] $slack $start $end]
}
