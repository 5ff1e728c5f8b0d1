# ============================================================================
# layout_views.tcl : netlist and estimated parasitics of a layout database
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# The estimate takes pin loads from the libraries, at the top the slice's too.
foreach tag {RVT LVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $tag] $group]
    }
}
foreach macro {fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
}

read_db $::env(LEVEL_DB)
source $platform/setRC.tcl

# A routed database is extracted, an earlier one estimated from placement.
if {$::env(ROUTED)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(LEVEL_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
}

# Taps, fill and decaps have no function and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(LEVEL_NETLIST)
