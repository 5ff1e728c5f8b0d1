# ============================================================================
# hold_fix_overrepair.tcl : placed slice with hold repaired to 150 ps
# ============================================================================

# A hold margin far above the SRAMs' 50 ps makes the repair add cells worth
# about a third of the slice's area.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach tag {RVT LVT SLVT} {
    foreach group {AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz
                   SIMPLE_%_FF_nldm_211120.lib.gz SEQ_%_FF_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $tag] $group]
    }
}
foreach macro {fakeregfile_32x46 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 150 -max_buffer_percent 100
write_def $::env(DEF_OUT)
