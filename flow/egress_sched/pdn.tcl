# ==============================================================================
# pdn.tcl : egress_sched power mesh, M1 to M9
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# M8 and M9 carry supply only, in straps of the layers' widest (2.0 um),
# because the four slices draw about 150 mW through them. Their pitch is
# below the 16 um bump pad, so every bump lands on straps of its own net.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# The drop analysis feeds each slice strap at its middle, so the M6 and M8
# pairs are centred on the slices' strap midline. At the old offsets the VSS
# straps lay further from it than the VDD ones (M6 0.52 against 0.13 um, M8
# 1.2 against 0.2 um to the edge), and the M5 and M7 stubs set the VSS drop.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_slice"} { set slice $inst; break }
}
set strap [lindex [[lindex [[[$slice getMaster] findMTerm VSS] getMPins] 0] getGeometry] 0]
set midline [expr {[ord::dbu_to_microns [expr {([$strap yMin] + [$strap yMax]) / 2 + [lindex [$slice getOrigin] 1]}]]}]
set m6_offset [format %.3f [expr {fmod($midline - 0.192, 4.32)}]]
set m8_offset [format %.3f [expr {fmod($midline - 1.5, 6.0)}]]
puts "M6 and M8 straps centred on y = [format %.3f $midline], offsets $m6_offset and $m8_offset"

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  4.32 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  4.32 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 11.52 -offset 3.00
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 1.000 -pitch  6.00 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 1.00

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen packs V6 cuts 34 nm apart and V8 cuts as tightly, below the
# spacing that the GDS rules ask for. Set the cut pitch on those two.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grids
# ==============================================================================

# Slices: M6 straps drop onto their M5 straps. The halo keeps the top's own
# M5 straps from lapping over a slice edge.
define_pdn_grid -macro -cells {^sched_slice$} -name slices -voltage_domains CORE \
  -halo 0.5
add_pdn_connect -grid slices -layers {M5 M6}

# profile tables: supply on M4, crossed by M5 straps
define_pdn_grid -macro -cells {^fakeram_256x64$} -name profile_tables -voltage_domains CORE \
  -halo 0.0
add_pdn_stripe -grid profile_tables -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid profile_tables -layers {M4 M5}
add_pdn_connect -grid profile_tables -layers {M5 M6}

pdngen -failed_via_report $::env(BUILD_DIR)/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Bumps
# ==============================================================================

# The chip's bumps stand on a square grid with the two rails alternating as on
# a checkerboard. Each bump feeds the M9 straps of its own net under its pad,
# and those points are the supply sources for the drop analysis.
set bump_pitch 30.0
set bump_pad   16.0
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set sources($net_name) {}
}

for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {($column + 0.5) * $bump_pitch}]
    set bump_y [expr {($row + 0.5) * $bump_pitch}]
    foreach strap_x [lsort -real -unique $straps($net_name)] {
      if {abs($strap_x - $bump_x) <= $bump_pad / 2} {
        lappend sources($net_name) [list $strap_x $bump_y]
      }
    }
  }
}

# Sources for sign-off's drop check, and the same points for the estimate
set toml [open $::env(BUILD_DIR)/power_sources.toml w]
puts $toml "# power_sources.toml : generated by flow/egress_sched/pdn.tcl"
foreach {net_name volts} {VDD 0.70 VSS 0.0} {
  set points [lmap point $sources($net_name) {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  set vsrc [open $::env(BUILD_DIR)/$net_name.vsrc w]
  foreach point $sources($net_name) {
    puts $vsrc [format "%.3f, %.3f, 1.600, %.2f" {*}$point $volts]
  }
  close $vsrc
  puts "bumps $net_name: [llength $sources($net_name)] feed points"
}
close $toml

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
