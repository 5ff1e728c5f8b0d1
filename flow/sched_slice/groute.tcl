# ============================================================================
# groute.tcl : slice global route and repair on its estimates
# ============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- spares
# Spares join once the tree is built and repaired, so that neither the
# starting utilization nor the tree changes, and take free sites only.
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. spares.tcl]
proc add_spares {block} {
    global spare_kinds spare_tie spare_pitch_x spare_pitch_y spare_offset_x spare_offset_y spare_reach
    set spares [place_spare_clusters $block $spare_kinds $spare_tie \
        $spare_pitch_x $spare_pitch_y $spare_offset_x $spare_offset_y $spare_reach]
    hold_spares $spares
    legalize_spares $block $spares
    global_connect
}
if {$spare_stage eq "tree"} {
    add_spares $block
}

# ---------------------------------------------------------------- global route
set reports $build/reports
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 6_groute_first

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
if {$spare_stage eq "repair"} {
    add_spares $block
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion.rpt
global_connect

# ---------------------------------------------------------------- report
estimate_parasitics -global_routing
report_stage 6_groute

# ---------------------------------------------------------------- save
write_db  $build/6_groute.odb
write_def $build/6_groute.def
