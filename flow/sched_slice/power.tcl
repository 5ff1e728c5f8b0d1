# ============================================================================
# power.tcl : slice tap cells and power grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/1_floorplan.odb

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 along the rows, and straps on M5 across the core. The
# straps are the slice's supply pins, where the top's M6 straps drop on.
# They stop at the core edge, because a strap that runs out to the die edge
# hems in the signal pins beside it and the router cannot leave them.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ---------------------------------------------------------------- macro grid
# The SRAMs carry their supplies as M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

# ---------------------------------------------------------------- build
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ---------------------------------------------------------------- save
write_db  $build/2_power.odb
write_def $build/2_power.def
