# ==============================================================================
# floorplan.tcl : egress_sched strip, macros and pins
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl

# Bands, channels and the top region's width are shared with the slice,
# whose width is solved from them so that the die stays near 5:1.
source [file join $::env(FLOW_DIR) .. die.tcl]

read_verilog $::env(TOP_NETLIST)
link_design egress_sched

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Object queries
# ==============================================================================

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Grid of 0.048 um puts the slices' M4 and M5 pins on the top's tracks.
proc snap {value {step 0.048}} {
  return [expr {round($value / $step) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc slice_index {slice} {
  set net [[$slice findITerm qm_evt_valid] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^qm_evt_valid\[(\d+)\]$} [$bterm getName] -> index]} {
      return $index
    }
  }
  error "[$slice getName]: qm_evt_valid reaches no top port"
}

# Forward search from a profile table's read data to the slices that it feeds.
proc served_slices {ram} {
  set frontier [list [[$ram findITerm {rd_out[0]}] getNet]]
  set served {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sched_slice"} {
          lappend served [slice_index $inst]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return [lsort -unique $served]
}

proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc slice_pin_on {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sched_slice"} {
      return $iterm
    }
  }
  error "[$bterm getName] reaches no slice pin"
}

# ==============================================================================
# Strip outline
# ==============================================================================

set slices {}
foreach slice [instances_of sched_slice] {
  lappend slices [list [slice_index $slice] $slice]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}

set slice_master [$db findMaster sched_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set ram_master   [$db findMaster $ram_name]
set ram_width    [microns [$ram_master getWidth]]
set ram_height   [microns [$ram_master getHeight]]

set end_band     $die_end_band
set channel      $slice_channel
set south_band   $die_edge_band
set north_band   $die_edge_band
set halo         2.0
set top_util     0.50

# The shared width must hold the top's contents at 50%, with the profile
# tables counted with their halos, and both tables with a gap on each pin
# side and a middle column for the H-tree root.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set middle_gap   8.0
set least_pin_gap 7.0
set rams [instances_of $ram_name]
set ram_area     [expr {[llength $rams] * ($ram_width + 2 * $halo) * ($ram_height + 2 * $halo)}]
set region_width [expr {floor($top_region_width / 0.048 + 1e-6) * 0.048}]
set needed       [expr {max(($cell_area + $ram_area) / ($top_util * $slice_height),
                            2 * ($least_pin_gap + $ram_width) + $middle_gap)}]
if {$needed > $region_width} {
  error [format "top region needs %.3f um, the shared width is %.3f um" $needed $region_width]
}
set pin_gap      [expr {($region_width - $middle_gap) / 2 - $ram_width}]

# Each slice origin lies on the 0.048 um grid, rounded down so that no
# channel grows past its width. The slice width itself is off that grid.
set slice_x {}
set x [snap $end_band]
foreach gap [list [snap $channel] $region_width [snap $channel] [snap $end_band]] {
  lappend slice_x $x
  set x [expr {floor(($x + $slice_width + $gap) / 0.048 + 1e-6) * 0.048}]
}
set slice_y      [snap $south_band]
set site_width   0.054
set row_height   0.27
set die_width    [expr {ceil($x / $site_width - 1e-6) * $site_width}]
set die_height   [expr {ceil(($slice_y + $slice_height + $north_band) / $row_height - 1e-6) * $row_height}]
set region_west  [expr {[lindex $slice_x 1] + $slice_width}]
set region_east  [lindex $slice_x 2]

puts [format "top cells      %8.1f um2" $cell_area]
puts [format "top region     %8.3f x %.3f um at x %.3f" $region_width $slice_height $region_west]
puts [format "die            %8.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ==============================================================================
# Macros
# ==============================================================================

# slices
foreach entry $slices x $slice_x {
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $x $slice_y] -orientation R0 -exact
}

# Profile tables sit against the slices' north edge with their pins towards
# the slices that they serve. The gap holds their read and write registers.
set ram_y    [snap [expr {$slice_y + $slice_height - $ram_height}]]
foreach ram $rams {
  if {[served_slices $ram] eq {0 1}} {
    place_macro -macro_name [$ram getName] -orientation R0 -exact \
      -location [list [snap [expr {$region_west + $pin_gap}]] $ram_y]
  } elseif {[served_slices $ram] eq {2 3}} {
    place_macro -macro_name [$ram getName] -orientation MY -exact \
      -location [list [snap [expr {$region_east - $pin_gap - $ram_width}]] $ram_y]
  } else {
    error "[$ram getName] feeds slices [served_slices $ram]"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Every signal pin comes from the committed pin table: queue-manager,
# grant and credit pins in line with the slice pins that they feed, clk at
# the middle of the north edge with the PFC pins and rst_n beside it, AHB on
# the west edge and scan on the east edge. The table's rows were this
# script's choice at release 1.0.
source [file join $::env(FLOW_DIR) .. pins.tcl]
place_pins_from_table $::env(PIN_TABLE)

# A die pin that feeds a slice pin must stay in line with it, or the slice's
# outline or place has moved under the table.
set misaligned 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(qm_evt_|grant_|port_credit)} [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set slice_x [pin_centre_x [slice_pin_on $bterm]]
    if {abs($die_x - $slice_x) > 1e-6} {
      puts "pin table: [$bterm getName] at $die_x um, its slice pin at $slice_x um"
      incr misaligned
    }
  }
}
if {$misaligned} {
  error "pin table: $misaligned die pins out of line with their slice pins"
}

# ==============================================================================
# Rows and taps
# ==============================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
