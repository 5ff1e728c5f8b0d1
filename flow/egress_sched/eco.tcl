# ==============================================================================
# eco.tcl : egress_sched repair on the routed database, final views
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set block   [ord::get_db_block]
set final   $::env(BUILD_DIR)/final
set reports $::env(BUILD_DIR)/reports
file mkdir $final $reports

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc worst_slacks {stage} {
  foreach corner $::corners {
    foreach {check edge} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $edge -corner $corner -sort_by_slack] 0]
      puts [format "%-6s %-5s %-4s worst slack %8.1f ps" $stage $check $corner [get_property $path slack]]
    }
  }
}

# ------------------------------------------------------------------ routed timing
extract $final/egress_sched.spef
worst_slacks routed

# ------------------------------------------------------------------ repair
# Only new and resized cells may move, and only their nets are routed again.
set cells_before [lmap inst [$block getInsts] {$inst getName}]
set masters_before [lmap inst [$block getInsts] {[$inst getMaster] getName}]
remove_fillers
source $::env(FLOW_DIR)/htree_wires.tcl
set htree [htree_nets]
hold_nets $htree
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_cell_moves
# A margin just under zero keeps the repair to real misses. At zero the
# router pads endpoints that already meet hold, and the neighbours of those
# buffers broke M1 spacing after the reroute.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin -0.5 -skip_cell_moves
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set changed {}
foreach inst [$block getInsts] {
  set index [lsearch -exact $cells_before [$inst getName]]
  if {$index < 0 || [lindex $masters_before $index] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
foreach name $eco_reroute_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to route again"
  }
  lappend changed $inst
}
puts "eco: [llength $eco_reroute_cells] cells listed to route again"

if {[llength $changed]} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 0
} else {
  global_route -end_incremental
}

release_nets $htree
foreach net $htree {
  puts "htree wire [$net getName] [wire_layers $net]"
}

filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# ------------------------------------------------------------------ final views
# The database and DEF are written before the last extraction, which drops
# the router's patches.
write_db  $final/egress_sched.odb
write_def $final/egress_sched.def
write_verilog $final/egress_sched.v
extract $final/egress_sched.spef
worst_slacks final

# The clock tree stage balanced the core branch on estimated wires. The
# extracted gap is printed for the record.
puts [format "final core branch: top flops behind the slices by %.1f ps slow, %.1f ps fast" \
  [core_gap max] [core_gap min]]
report_tns
report_tns -min

set report $reports/final_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -include_internal_latency >> $report
report_clock_skew -include_internal_latency >> $report
