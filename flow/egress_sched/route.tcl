# ==============================================================================
# route.tcl : egress_sched global and detailed routing, fill
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ------------------------------------------------------------------ spares
# A grid of 50 by 30 um from the die's corner puts a row of clusters along
# the upper band and columns in both end strips, both channels and the
# middle region, one cluster for about 320 placed cells. A grid point on a
# slice moves up to 18 um to the nearest free row. Spares join after the
# tree and take free sites only.
source $::env(FLOW_DIR)/../spares.tcl
set block [ord::get_db_block]
set spare_kinds {
  inv0  INVx2_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  dff   DFFHQNx1_ASAP7_75t_R
}
set spares [place_spare_clusters $block $spare_kinds TIELOx1_ASAP7_75t_R {*}$spare_grid]
hold_spares $spares
legalize_spares $block $spares
global_connect

# ------------------------------------------------------------------ layers
# Signals route on M2 to M7, and over the slices on M6 and M7 alone, which
# their abstracts leave free. Clock trunks take M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# ------------------------------------------------------------------ H-tree
# The H-tree nets are routed first, alone, and then held while the rest is
# routed. Held nets have no parasitics until they are released, so the
# repair below sees the H-tree as ideal wires.
source $::env(FLOW_DIR)/htree_wires.tcl
set htree [htree_nets]
route_htree_alone $htree $reports/htree_drc.rpt
foreach net $htree {
  puts "htree wire [$net getName] [wire_layers $net]"
}
hold_nets $htree

# ------------------------------------------------------------------ global route
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ------------------------------------------------------------------ repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25
# Hold repair may take the delay cells, which setup repair must not use as
# buffers. With plain buffers alone the hold cells filled 8.3% of the area.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5 {*}$route_hold_options
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
foreach corner $corners {
  foreach {check edge} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $edge -corner $corner -sort_by_slack] 0]
    puts [format "global route %-5s %-4s worst slack %8.1f ps" $check $corner [get_property $path slack]]
  }
}

# ------------------------------------------------------------------ detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 0

release_nets $htree

# ------------------------------------------------------------------ fill
# Plain fillers only, since decap cells added after routing can break
# spacing to the wires above them.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def
