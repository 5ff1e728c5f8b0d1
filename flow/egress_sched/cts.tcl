# ==============================================================================
# cts.tcl : egress_sched H-tree, top clock trees and repair
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(BUILD_DIR)/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Trunks above the leaf nets go on M6 and M7, which cross the slices.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M7

# ==============================================================================
# Geometry
# ==============================================================================

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Slices are taken west to east, the order that the floorplan check holds.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_slice"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}

set slice_top [microns [[[lindex $slices 0] getBBox] yMax]]
set die_top   [microns [[$block getDieArea] yMax]]
set clk_port  [$block findBTerm clk]
lassign [box_centre [[lindex [$clk_port getBPins] 0] getBBox]] root_x

set slice_clock_x {}
foreach slice $slices {
  lappend slice_clock_x [lindex [box_centre [[$slice findITerm clk] getBBox]] 0]
}

# Taps sit in the north band over each slice's clock pin. Each branch buffer
# stands in its channel, midway between the clock pins of its two slices, so
# every path from the root has the same length.
set tap_y     [expr {($slice_top + $die_top) / 2}]
set root_y    $tap_y
set branch_y  [expr {$slice_top - 1.0}]
set branch_west_x [expr {([lindex $slice_clock_x 0] + [lindex $slice_clock_x 1]) / 2}]
set branch_east_x [expr {([lindex $slice_clock_x 2] + [lindex $slice_clock_x 3]) / 2}]
set core_y    [expr {$slice_top - 3.0}]

# ==============================================================================
# H-tree
# ==============================================================================

set root_cell   BUFx24_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L
set tap_cell    BUFx12f_ASAP7_75t_L
set core_cell   BUFx12f_ASAP7_75t_L

# The cell is centred on x and snapped to the row under y, in the row's
# orientation, and held FIRM so that legalizing moves the others.
proc place_clock_buffer {name cell x y} {
  set master [$::db findMaster $cell]
  set width  [microns [$master getWidth]]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [microns [$box yMin]] || $y >= [microns [$box yMax]]
        || $x < [microns [$box xMin]] || $x > [microns [$box xMax]]} {
      continue
    }
    set site  [microns [[$row getSite] getWidth]]
    set left  [microns [$box xMin]]
    set snapped [expr {$left + round(($x - $width / 2 - $left) / $site) * $site}]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [ord::microns_to_dbu $snapped] [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  error "$name: no row at $x $y"
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Take every sink off clk, keeping the slices' pins apart.
set clk_net [$clk_port getNet]
set core_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "sched_slice"} {
    lappend core_sinks $iterm
  }
  $iterm disconnect
}

set root [place_clock_buffer htree_root $root_cell $root_x $root_y]
connect $root A $clk_net
set root_net [odb::dbNet_create $block clk_root]
connect $root Y $root_net

foreach side {west east} first {0 2} branch_x [list $branch_west_x $branch_east_x] {
  set branch [place_clock_buffer htree_branch_$side $branch_cell $branch_x $branch_y]
  connect $branch A $root_net
  set branch_net [odb::dbNet_create $block clk_$side]
  connect $branch Y $branch_net
  foreach index [list $first [expr {$first + 1}]] {
    set tap [place_clock_buffer htree_tap_$index $tap_cell [lindex $slice_clock_x $index] $tap_y]
    connect $tap A $branch_net
    set tap_net [odb::dbNet_create $block clk_tap_$index]
    connect $tap Y $tap_net
    [[lindex $slices $index] findITerm clk] connect $tap_net
  }
}

# The top's own core-clock sinks hang on a branch of their own.
set core [place_clock_buffer htree_core $core_cell $root_x $core_y]
connect $core A $root_net
set core_net [odb::dbNet_create $block clk_core]
connect $core Y $core_net
foreach iterm $core_sinks {
  $iterm connect $core_net
}

set htree_nets [list $clk_net $root_net]
foreach name {clk_west clk_east clk_tap_0 clk_tap_1 clk_tap_2 clk_tap_3} {
  lappend htree_nets [$block findNet $name]
}
# Trunks run over 120 um on M6 and M7 at 0.16 um, five times the least
# width, because the kit's width table allows no width between the two, so
# a rule of double width is routed at the least width. The route stage draws
# these nets first and then holds them (htree_wires.tcl).
create_ndr -name htree_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach name {clk_root clk_west clk_east} {
  assign_ndr -ndr htree_trunk -net $name
}
set_dont_touch [lmap net $htree_nets {get_nets [$net getName]}]
set_dont_touch [get_cells {htree_root htree_branch_* htree_tap_*}]
global_connect
detailed_placement

# ==============================================================================
# Top clock trees
# ==============================================================================

# Nets behind the clock gates get a tree only when listed.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found [$output getName]
      }
    }
  }
  return $found
}

# The gated nets are built first, so that the trees above them can balance
# against the delay behind each gate.
set hclk_net   [[$block findBTerm hclk] getNet]
set tree_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [concat [gated_nets $core_net] [gated_nets $hclk_net]] \
  -buf_list $tree_cells -max_skew 30
clock_tree_synthesis -clk_nets [list clk_core [$hclk_net getName]] -buf_list $tree_cells -max_skew 30
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Core branch delay
# ==============================================================================

# Delay cells go in at the head of the core branch while the top's flops are
# behind the slices by more than half a cell. The gap is the mean of the two
# corners' gaps, because the top's tree and the slices' trees need not scale
# alike between the corners.
set delay_cell BUFx4_ASAP7_75t_L
for {set added 0} {$added < 16} {incr added} {
  set slow_gap [core_gap max]
  set fast_gap [core_gap min]
  puts [format "core branch: %d delay cells, top flops behind the slices by %.1f ps slow, %.1f ps fast" \
    $added $slow_gap $fast_gap]
  if {($slow_gap + $fast_gap) / 2 < 10.0} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net clk_core -location [list $root_x $core_y] \
    -buffer_name htree_core_delay -net_name clk_core_delay
  detailed_placement
  estimate_parasitics -placement
}

# ==============================================================================
# Timing repair
# ==============================================================================

# Port budgets count from the mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired to 30 ps here, and hold to 20 ps below, because flat
# timing counts the port budgets from the whole block's mean arrival, which
# the slices' flops set about 18 ps later than the top's own registers at SS.
# An input to the top's flops therefore arrives that much later in flat
# timing than at the top alone.
repair_timing -setup -setup_margin 30
set cells_before [llength [$block getInsts]]
# Hold is repaired to 20 ps here, because flat timing counts the port budgets
# from the whole block's mean arrival, which the slices' flops set, and there
# an input to the top's flops read about 10 ps worse than at the top alone.
repair_timing -hold -hold_margin 20 {*}$cts_hold_options
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_connect

# ==============================================================================
# Results
# ==============================================================================

estimate_parasitics -placement
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/cts_timing.rpt
report_clock_latency -include_internal_latency > $report
report_clock_skew -include_internal_latency >> $report
report_clock_skew -hold -include_internal_latency >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach corner $corners {
  foreach {check option} {setup -max hold -min} {
    set path [lindex [find_timing_paths -path_delay [string trimleft $option -] -corner $corner -sort_by_slack] 0]
    puts [format "%-5s %-4s worst slack %8.1f ps" $check $corner [get_property $path slack]]
  }
}
report_tns
report_tns -min
puts [format "top flops mean %.1f ps slow, %.1f ps fast" [core_mean max] [core_mean min]]
puts [format "slices mean    %.1f ps slow, %.1f ps fast" [slice_mean max] [slice_mean min]]
puts "hold cells $hold_cells"

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
