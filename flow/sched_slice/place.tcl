# ============================================================================
# place.tcl : slice global placement, chains by location, placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
read_db $build/3_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- chains by location
# The flops are chained in a serpentine over bands of rows, so that every
# link is short.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$scan_band_rows * $row_height}]
set keyed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
stitch_scan_chains $block $flops $scan_chain_count

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# New buffers join the supplies, and a supply left open stops the flow.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- placed timing
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# An untimed endpoint or port stops the flow.
check_setup -verbose > $reports/4_place_constraints.rpt
if {[file size $reports/4_place_constraints.rpt]} {
    error "constraints leave paths untimed, see $reports/4_place_constraints.rpt"
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# Share of each threshold voltage among the standard cells.
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# Slack, cell count, start and end of the worst endpoints, for the RTL.
set summary [open $reports/4_place_paths.txt w]
puts $summary [format "%8s %6s  %-50s %s" slack cells start end]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        lappend cells [get_full_name [$pin instance]]
    }
    set cells [lsort -unique $cells]
    foreach pin [list $start $end] {
        if {![$pin is_top_level_port]} {
            set cells [lsearch -all -inline -exact -not $cells [get_full_name [$pin instance]]]
        }
    }
    puts $summary [format "%8.1f %6d  %-50s %s" [get_property $path slack] [llength $cells] \
        [get_full_name $start] [get_full_name $end]]
}
close $summary

# ---------------------------------------------------------------- save
write_db      $build/4_place.odb
write_def     $build/4_place.def
write_verilog -remove_cells [list $tap_cell] $build/4_place.v
