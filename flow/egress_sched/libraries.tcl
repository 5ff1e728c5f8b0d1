# ==============================================================================
# libraries.tcl : egress_sched views at the slow corner
# ==============================================================================

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set ram_name fakeram_256x64

# ------------------------------------------------------------------ physical
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$ram_name.lef
read_lef $::env(SLICE_LEF)

# ------------------------------------------------------------------ timing
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $platform/lib/NLDM/$ram_name.lib
read_liberty $::env(SLICE_LIB)
