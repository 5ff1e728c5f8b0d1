# ============================================================================
# abstract.tcl : slice LEF abstract and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_place.odb

# The constraints leave the input drivers out of a timing model.
set timing_model 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- views
set views $build/views
file mkdir $views
set name sched_slice_[dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $name $views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/sched_slice.lef
}
