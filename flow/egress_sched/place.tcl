# ==============================================================================
# place.tcl : egress_sched global placement of the top's own cells
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------------ settings
# Slices keep M1 to M5 by their abstracts' obstructions, so the top routes
# over them on M6 and M7 alone. M1 carries only cell pins and rails.
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------ north band
# The blockages hold for this stage only, because the clock tree puts the
# H-tree taps in the band and the spares take free sites there.
set band_blockages {}
if {$north_band_blockage} {
  set block   [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set window  [ord::microns_to_dbu 3.0]

  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == $die_top} {
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set pin_x [lsort -integer $pin_x]

  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "sched_slice"} {
      continue
    }
    set box  [$slice getBBox]
    set west [$box xMin]
    set spans {}
    foreach x $pin_x {
      if {$x + $window <= [$box xMin] || $x - $window >= [$box xMax]} {
        continue
      }
      if {$x - $window > $west} {
        lappend spans $west [expr {$x - $window}]
      }
      set west [expr {max($west, $x + $window)}]
    }
    if {$west < [$box xMax]} {
      lappend spans $west [$box xMax]
    }
    foreach {x0 x1} $spans {
      lappend band_blockages [create_blockage -region [lmap value [list $x0 [$box yMax] $x1 $die_top] {
        ord::dbu_to_microns $value
      }]]
    }
  }
  puts "north band: [llength $band_blockages] blockages"
}

# ------------------------------------------------------------------ scan
# Flops are swapped here and stitched by location after a first placement,
# ahead of the port buffers, so that the scan ports get theirs too.
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set scan_domains [swap_scan_flops $block]
global_connect
global_placement -density 0.60 -pad_left 1 -pad_right 1

set core_flops [location_order $block [dict get $scan_domains clk]]
set fabric_flops [location_order $block [dict get $scan_domains hclk]]
stitch_top_chains $block $core_flops $core_chains
stitch_top_chains $block $fabric_flops $fabric_chains

# ------------------------------------------------------------------ port buffers
buffer_ports

# ------------------------------------------------------------------ global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------ revision ties
# The metal revision's tie cells stay through repair, the unread ones too.
# Both cells of a bit stand side by side, either where the read one was
# placed but three rows or more inside the die's edge, whose rows are the
# most crowded, or one pair every two rows in a column below the profile
# tables, half way down to the core's edge.
set_dont_touch [get_cells u_ring_master.u_revision.*]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set rams [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set ram_boxes [lmap ram $rams {$ram getBBox}]
set column_x [expr {([tcl::mathfunc::min {*}[lmap box $ram_boxes {$box xMin}]] + \
                     [tcl::mathfunc::max {*}[lmap box $ram_boxes {$box xMax}]]) / 2}]
set column_y [expr {([$core yMin] + [tcl::mathfunc::min {*}[lmap box $ram_boxes {$box yMin}]]) / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_ring_master.u_revision.*.u_high $name]} continue
  set low [$block findInst [string map {u_high u_low} $name]]
  if {$revision_place eq "region"} {
    regexp {g_bit\\?\[(\d+)} $name -> bit
    set x $column_x
    set y [expr {$column_y + 2 * $bit * $row_height}]
  } else {
    lassign [$low getLocation] x y
    set y [expr {max([$core yMin] + 3 * $row_height, min($y, [$core yMax] - 4 * $row_height))}]
  }
  $low setLocation $x $y
  $inst setLocation $x $y
}

# ------------------------------------------------------------------ design repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -case_ports
detailed_placement

# Cells that the placer left over a slice are legalized into the bands and
# channels, some tens of microns away, so their nets are repaired once more.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -case_ports
detailed_placement

# ------------------------------------------------------------------ setup repair
# Scan enable and the far slices' links cross the whole strip from one edge.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The band's taps are fixed under the blockages, which the check counts as
# a fault.
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
