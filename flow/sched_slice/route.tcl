# ============================================================================
# route.tcl : slice detailed route, antenna check and fill
# ============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
read_db $build/6_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# ---------------------------------------------------------------- antennas
# The ASAP7 technology LEF carries no antenna rules, so this check finds
# nothing by construction. It stays in the flow for a kit that has them.
check_antennas -report_file $reports/7_route_antenna.rpt

# ---------------------------------------------------------------- fill
# Every row is filled, because the design rule deck expects continuous
# wells and rails. The taps stay where the power stage put them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- save
write_db  $build/7_route.odb
write_def $build/7_route.def
