# ============================================================================
# final.tcl : slice hand-off database, netlist and parasitics
# ============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
read_db $build/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# ---------------------------------------------------------------- layout
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final $build/final
file mkdir $final
write_db      $final/sched_slice.odb
write_def     $final/sched_slice.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $final/sched_slice.v

# ---------------------------------------------------------------- checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/9_final_antenna.rpt

# ---------------------------------------------------------------- parasitics and timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/sched_slice.spef
read_spef  $final/sched_slice.spef
report_stage 9_final
