# ==============================================================================
# ir.tcl : egress_sched static drop estimate at the bumps
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# M8 and M9 have no resistance in the platform, which stops the analysis.
# Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------ power
# Slices take a planning figure until their own workload gives one. The
# top's own cells switch with an input toggle rate of 0.2.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    sched_slice    { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) * 1e-3}] }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
  }
}

# ------------------------------------------------------------------ drop
file mkdir $::env(BUILD_DIR)/reports
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(BUILD_DIR)/$net_name.vsrc \
    -voltage_file $::env(BUILD_DIR)/reports/ir_$net_name.csv
}
