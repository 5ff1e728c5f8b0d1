# ==============================================================================
# timing.tcl : egress_sched placed timing, slow corner
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(BUILD_DIR)/reports/$::env(STAGE)_timing.rpt
file mkdir [file dirname $report]

# ------------------------------------------------------------------ all paths
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max >> $report
report_tns >> $report

# ------------------------------------------------------------------ functional paths
# Scan enable and the chains are timed in func mode too, and they cross the
# whole strip from the east edge. The other paths are listed apart.
set starts {}
foreach pin [concat [all_inputs] [all_registers -clock_pins]] {
  if {![string match scan_* [get_full_name $pin]]} {
    lappend starts $pin
  }
}
set ends {}
foreach pin [concat [all_outputs] [all_registers -data_pins]] {
  if {![string match *scan_* [get_full_name $pin]]} {
    lappend ends $pin
  }
}
report_checks -path_delay max -from $starts -to $ends -group_path_count 10 -format end >> $report
set worst [lindex [find_timing_paths -path_delay max -from $starts -to $ends -sort_by_slack] 0]
puts [format "functional wns %.2f" [get_property $worst slack]]
report_wns
report_tns
