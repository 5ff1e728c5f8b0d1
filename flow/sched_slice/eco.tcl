# ============================================================================
# eco.tcl : slice repair on extracted wires, incremental route
# ============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Extraction drops the router's patches, so the routed database is saved
# first and stands as the result when nothing needs repair.
write_db  $build/8_eco.odb
write_def $build/8_eco.def

# ---------------------------------------------------------------- misses
set spef $build/8_eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef  $spef
report_stage 8_eco_before

set misses 0
foreach corner $corners {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        incr misses
    }
}
if {[file size $build/reports/8_eco_before_electrical.rpt]} {
    incr misses
}
puts "eco: $misses kinds of miss (setup or hold by corner, limits)"

# ---------------------------------------------------------------- repair
# Fill comes out, so that repair cells find room, and goes back after the
# cells are legal. Only nets that the repair touched are routed again.
if {$misses} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_db  $build/8_eco.odb
    write_def $build/8_eco.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    report_stage 8_eco
}
