# ============================================================================
# trace_flat_path.tcl : flat setup path to scan_out[0], one release
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   SS
set variant  $::env(VARIANT)
set start    {u_slice0/u_sel_tree.g_port\[5\].u_port_select.request\[3\]\[7\]$_SDFF_PP0_}
set port     {scan_out[0]}

if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# ---------------------------------------------------------------- libraries
foreach tag {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $tag @ $corner] $group]
    }
}
foreach macro {fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- netlists
# The flow's final netlist and SPEF, or the export and extraction that the
# sign-off command made of the same final DEF.
if {$::env(PARASITICS) eq "signoff"} {
    set exports       $::env(SIGNOFF_OUT)
    set slice_netlist $exports/sched_slice$variant/layout/final.v
    set slice_spef    $exports/sched_slice$variant/parasitics/SS.spef
    set top_netlist   $exports/egress_sched$variant/layout/final.v
    set top_spef      $exports/egress_sched$variant/parasitics/SS.spef
} else {
    set slice_netlist build/sched_slice$variant/final/sched_slice.v
    set slice_spef    build/sched_slice$variant/final/sched_slice.spef
    set top_netlist   build/egress_sched$variant/final/egress_sched.v
    set top_spef      build/egress_sched$variant/final/egress_sched.spef
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design egress_sched

set slices [lsort [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "sched_slice" ? [get_full_name $cell] : [continue]}
}]]

# ---------------------------------------------------------------- parasitics
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
read_spef $top_spef
puts "release $::env(RELEASE): slices $slices"
puts "parasitics: $slice_spef, $top_spef"

# ---------------------------------------------------------------- constraints
# Set before the SDC, whose port budgets then take the mean clock arrival
# as the flat check does.
set ::clock_tree_built 1
read_sdc constraints/egress_sched.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- budget reference
# The output delay of scan_out[0] is counted from a reference register pin,
# the one nearest the mean arrival, which may differ between releases.
puts "core budget options: $core"
set reference [lindex $core [expr {[lsearch $core -reference_pin] + 1}]]
if {$reference ne ""} {
    puts "reference pin: [get_full_name $reference]"
    puts "reference arrival max rise: [get_property $reference arrival_max_rise]"
    puts "reference arrival min rise: [get_property $reference arrival_min_rise]"
    report_checks -path_delay max -to $reference -unconstrained -format full_clock_expanded \
        -fields {cap slew input_pins nets} -digits 2
}

# ---------------------------------------------------------------- nearest the mean
set found [::clock_arrival::sinks clk]
set sinks [dict get $found [lindex [dict keys $found] 0]]
set mean  [::clock_arrival::mean $sinks]
set ranked [lsort -real -index 0 [lmap {pin time} $sinks {list [expr {abs($time - $mean)}] $time [get_full_name $pin]}]]
puts [format "clk sinks %d, mean arrival %.4f ps" [dict size $sinks] $mean]
foreach limit {0.01 0.1 1.0} {
    puts [format "sinks within %.2f ps of the mean: %d" $limit [llength [lmap entry $ranked {
        expr {[lindex $entry 0] <= $limit ? 1 : [continue]}}]]]
}
foreach entry [lrange $ranked 0 7] {
    puts [format "NEAR %8.4f ps off, %.4f ps  %s" {*}$entry]
}
if {[info exists ::env(OTHER_REFERENCE)] && $::env(OTHER_REFERENCE) ne ""} {
    set other [get_full_name [get_pins $::env(OTHER_REFERENCE)]]
    set index [lsearch -index 2 -exact $ranked $other]
    puts [format "OTHER rank %d, %8.4f ps off, %.4f ps  %s" [expr {$index + 1}] {*}[lindex $ranked $index]]
}

# ---------------------------------------------------------------- worst flat path
puts "\n==== worst flat setup path"
report_checks -path_delay max -group_path_count 1 -format end -digits 2
report_worst_slack -max -digits 2

# ---------------------------------------------------------------- traced path
set launch [get_pins $start/QN]
puts "\n==== traced path, launch pin [get_full_name $launch]"
report_checks -path_delay max -from [get_cells $start] -through [get_ports $port] -to [get_ports $port] \
    -format full_clock_expanded -fields {cap slew input_pins nets} -digits 2

puts "\n==== worst path to the port"
report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded \
    -fields {cap slew input_pins nets} -digits 2

# ---------------------------------------------------------------- clock paths
puts "\n==== launch clock path"
report_checks -path_delay max -to [get_pins $start/CLK] -unconstrained -format full_clock_expanded \
    -fields {cap slew input_pins nets} -digits 2

# ---------------------------------------------------------------- nets on the path
puts "\n==== nets on the traced path"
set path [lindex [find_timing_paths -path_delay max -from [get_cells $start] -to [get_ports $port]] 0]
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    puts [format "NET %-70s loads %3d" [get_full_name $net] \
        [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]]
}

# ---------------------------------------------------------------- other reference
# Each release's budget timed from the other release's reference pin, to
# split the slack change between the reference and the rest.
if {[info exists ::env(OTHER_REFERENCE)] && $::env(OTHER_REFERENCE) ne ""} {
    set other [get_pins $::env(OTHER_REFERENCE)]
    set_output_delay -clock clk -reference_pin $other -max $core_scan_output [get_ports $port]
    puts "\n==== traced path, budget from [get_full_name $other]"
    report_checks -path_delay max -from [get_cells $start] -to [get_ports $port] \
        -format full_clock_expanded -digits 2
}
