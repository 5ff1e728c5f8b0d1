# ============================================================================
# load.tcl : settings and libraries for every slice stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# The slow corner, unless a stage names another for a timing model.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach tag {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
