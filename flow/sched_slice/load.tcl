# ============================================================================
# load.tcl : settings and libraries for every slice stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Options that the layout tool adds to OpenROAD's own commands
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# The slow corner, unless a stage names its corners or the timing model
# names one. Stages after the tree time slow and fast together.
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner_name $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    foreach tag {RVT LVT SLVT} {
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${corner_name}_nldm_211120.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner_name}_nldm_220122.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${corner_name}_nldm_211120.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${corner_name}_nldm_211120.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner_name}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
}
