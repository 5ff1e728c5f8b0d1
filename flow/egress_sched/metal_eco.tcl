# ==============================================================================
# metal_eco.tcl : metal revision of the top, by metal and vias
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/htree_wires.tcl
source $::env(FLOW_DIR)/../eco_edit.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set block   [ord::get_db_block]
set final   $::env(BUILD_DIR)/final
set reports $::env(BUILD_DIR)/reports
file mkdir $final $reports

proc report_slacks {stage spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  foreach corner $::corners {
    foreach {check edge} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $edge -corner $corner -sort_by_slack] 0]
      puts [format "%-6s %-5s %-4s worst slack %8.1f ps" $stage $check $corner [get_property $path slack]]
    }
  }
}

# ------------------------------------------------------------------ timing before
report_slacks before $reports/eco_before.spef

# ------------------------------------------------------------------ revision
# Each bit of BLOCK_INFO[19:16] reads the net of one of its two tie cells.
# A bit that changes swaps the two cells' outputs between their nets, so
# that the reading gate keeps its net and its pin's access, and the tie
# cells, side by side, reach the net over a few microns.
eco_index $block
global_route -start_incremental
set revision $::env(METAL_REVISION)
for {set bit 0} {$bit < 4} {incr bit} {
  set pins {}
  foreach {cell pin} {u_low L u_high H} {
    set iterm [[eco_inst "u_ring_master.u_revision.g_bit\[$bit\].$cell"] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      eco_move $iterm [odb::dbNet_create $block "[[$iterm getInst] getName]_tie"]
    }
    lappend pins $iterm
  }
  lassign $pins low high
  set read [$low getNet]
  if {![llength [lmap iterm [$read getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set read [$high getNet]
  }
  set want [expr {($revision >> $bit) & 1 ? $high : $low}]
  if {[$want getNet] ne $read} {
    set other [lindex [lsearch -all -inline -not -exact $pins $want] 0]
    set free [$want getNet]
    eco_move $other $free
    eco_move $want $read
    puts "eco: BLOCK_INFO\[[expr {16 + $bit}]\] reads [[$want getInst] getName] on [$read getName]"
  }
}

# ------------------------------------------------------------------ route
# The H-tree is held, so that the router leaves it as it is.
set htree [htree_nets]
hold_nets $htree
set others {}
if {$eco_hold_others} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || $net in $::eco_touched} continue
    lappend others $net
  }
  puts "eco: [llength $others] other nets held"
  hold_nets $others
}
eco_route $reports/eco_metal_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 64 -verbose 0
release_nets $others
release_nets $htree
check_placement
eco_report $reports/eco_metal_spares.rpt

# ------------------------------------------------------------------ save
write_db  $final/egress_sched.odb
write_def $final/egress_sched.def
write_verilog $final/egress_sched.v
report_slacks final $final/egress_sched.spef
