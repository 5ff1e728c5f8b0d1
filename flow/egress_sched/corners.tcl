# ==============================================================================
# corners.tcl : egress_sched views at the slow and fast corners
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
# CORNERS names one corner or both. A report of a single corner loads only
# that one, as sign-off does.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set corner_tags   {slow SS fast FF}
set slice_libs    [list slow $::env(SLICE_LIB) fast $::env(SLICE_LIB_FAST)]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz
                   OA_%_@_nldm_211120.lib.gz SIMPLE_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib} {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $tag] $group]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/$ram_name.lib
  read_liberty {*}$option [dict get $slice_libs $corner]
}

# ------------------------------------------------------------------ repair cells
# The database keeps no list of barred cells, so every stage that repairs
# sets it again. Delay cells and the weakest drives stay out of repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
