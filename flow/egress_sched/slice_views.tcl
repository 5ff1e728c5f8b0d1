# ==============================================================================
# slice_views.tcl : sched_slice abstract and slow timing model
# ==============================================================================

set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro {fakeregfile_32x46 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(SLICE_DB)
read_sdc $::env(VIEWS_DIR)/sched_slice.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sched_slice.lef
write_timing_model -library_name sched_slice_slow $::env(VIEWS_DIR)/sched_slice_slow.lib
