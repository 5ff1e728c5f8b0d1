# ============================================================================
# abstract.tcl : slice LEF abstract and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/final/sched_slice.odb

# The constraints leave the input drivers out of a timing model, and the
# port budgets count from the built tree. Wires are those extracted from
# the routed slice.
set timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build/final/sched_slice.spef

# ---------------------------------------------------------------- views
set views $build/views
file mkdir $views
set name sched_slice_[dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $name $views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/sched_slice.lef
}
