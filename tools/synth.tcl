# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl TOP SDC OUT SOURCES..
lassign $argv top sdc out
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- libraries
# Standard cells first, because the first library sets ps and fF. The SRAMs
# come last.
foreach vt {R L SL} {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
    read_lef $platform/lef/$macro.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# ---------------------------------------------------------------- cells
# DFFHQx4 has no scan twin, so every register maps to DFFHQN, which the scan
# swap replaces by SDFH. Scan flops and clock gates come only from the swap
# and the RTL. The weakest sizes are barred as in the layout, to ease routing.
set_dont_use {*DFFHQx4* *DFFASRHQN* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------- registers
# Registers keep their names and polarity, so that the RTL check of sign-off
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
set_thread_count $::env(THREADS)
set_reset_inputs $::env(RESET_INPUTS)
set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# The metal revision's tie cells stay, the unread ones too, so that a metal
# change can move a bit from one to the other.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# ---------------------------------------------------------------- synthesis
synthesize -stages $out/stages

# ---------------------------------------------------------------- results
# SLVT cells must stay under a quarter of all cells.
set cells [llength [get_cells -hierarchical *]]
set slvt  [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *]]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} {
    error "SLVT cells exceed a quarter of the cells"
}

write_netlist $out/$top.v
report_results               > $out/results.rpt
report_cell_usage            > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20  > $out/paths.rpt
