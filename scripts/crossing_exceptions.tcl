# ============================================================================
# crossing_exceptions.tcl : exceptions between clk and hclk, by endpoint
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)
set report   [open $::env(REPORT) w]
set failed   0

if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

proc verdict {name ok detail} {
    global report failed mode
    set line [format "%-4s %-17s %-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $mode $detail]
    puts $line
    puts $report $line
    if {!$ok} { set failed 1 }
}

# ---------------------------------------------------------------- design
foreach tag {RVT LVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $tag] $group]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(SLICE_LIB)

read_verilog $::env(NETLIST)
link_design egress_sched
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
if {$extra_sdc ne ""} {
    source $extra_sdc
}
puts $report "netlist: $::env(NETLIST)"
puts $report "constraints: [string trim "$::env(SDC) $extra_sdc"]"

# ---------------------------------------------------------------- crossings
# The crossings of the sign-off configuration, each with its launch
# registers and the data pins that capture them. The scan enable is a port,
# and it is captured by the scan enable pin of every hclk register and clock
# gate.
set crossings {
    request_toggle  {u_ahb_crossing.request_toggle*}
                    {u_ahb_crossing.u_request_sync.stage[0]*/D}
    response_toggle {u_ahb_crossing.response_toggle*}
                    {u_ahb_crossing.u_response_sync.stage[0]*/D}
    core_reset      {u_ahb_crossing.core_reset_n_q*}
                    {u_ahb_crossing.u_core_reset_sync.stage[0]*/D}
    fabric_reset    {u_ahb_crossing.fabric_reset_n_q*}
                    {u_ahb_crossing.u_fabric_reset_sync.stage[0]*/D}
    request_words   {u_ahb_crossing.request_write* u_ahb_crossing.request_address* u_ahb_crossing.request_data*}
                    {u_ring_master.command_write*/D u_ring_master.command_address*/D u_ring_master.command_data*/D}
    response_data   {u_ring_master.response_data*}
                    {u_ahb_slave.ahb_hrdata*/D}
    scan_enable     {scan_en}
                    {}
}

# Clock gates by the clock at their clock pin
set gates [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {
        dict lappend gates [get_name $clock] [get_full_name $cell]
    }
}

set hclk_cells [lmap cell [all_registers -clock hclk -cells] { get_full_name $cell }]
if {[dict exists $gates hclk]} {
    lappend hclk_cells {*}[dict get $gates hclk]
}

set launch_of  [dict create]
set capture_of [dict create]
foreach {name launch capture} $crossings {
    if {$name eq "scan_enable"} {
        set starts [lmap port [get_ports $launch] { get_full_name $port }]
        set ends   [lmap cell $hclk_cells { expr {[llength [get_pins -quiet $cell/SE]] ? "$cell/SE" : [continue]} }]
    } else {
        set starts [lmap cell [get_cells $launch] { get_full_name $cell }]
        set ends   [lmap pin [get_pins $capture] { get_full_name $pin }]
    }
    if {![llength $starts] || ![llength $ends]} {
        error "crossing $name: [llength $starts] launch and [llength $ends] capture objects found"
    }
    foreach start $starts { dict set launch_of $start $name }
    foreach end $ends { dict set capture_of $end $name }
}

# A register's pin stands for its cell, and a port for itself.
proc owner {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? $name : [string range $name 0 $slash-1]}
}

proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    expr {[llength $found] ? $found : [get_ports $name]}
}

# ---------------------------------------------------------------- paths
# Every distinct path of each direction, endpoint by endpoint, so that a
# bounded path cannot hide behind a worse timed one.
set rows {}
set pairs [dict create]
foreach {from to} {clk hclk hclk clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1]
    foreach end_path $ends {
        set end [get_full_name [get_property $end_path endpoint]]
        set paths [find_timing_paths -from [get_clocks $from] -to [pin_or_port $end] -path_delay max \
                       -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach path $paths {
            set start [owner [get_full_name [get_property $path startpoint]]]
            set key [list $start $end]
            set bounded [$path is_path_delay]
            set slack [get_property $path slack]
            if {[dict exists $pairs $key]} {
                lassign [dict get $pairs $key] direction old_bounded old_slack
                set bounded [expr {$bounded && $old_bounded}]
                set slack [expr {min($slack, $old_slack)}]
            }
            dict set pairs $key [list "$from>$to" $bounded $slack]
        }
    }
}

# ---------------------------------------------------------------- hold
# A bounded pair must have no hold check, and a timed pair must keep one.
dict for {key value} $pairs {
    lassign $key start end
    lassign $value direction bounded slack
    set launch [get_cells -quiet $start]
    if {![llength $launch]} { set launch [get_ports $start] }
    set holds [find_timing_paths -from $launch -to [pin_or_port $end] -path_delay min]
    lappend rows [list $start $end $direction $bounded $slack [llength $holds]]
}

# ---------------------------------------------------------------- structure
# Pairs of the netlist, traced back from every data pin of each clock's
# registers and clock gates, and from its outputs, through the logic to the
# other clock's registers and inputs. A pair that the timer neither bounds
# nor times is cut by some exception or by a constant.
proc sources {net} {
    global memo stops foreign
    if {[dict exists $memo $net]} { return [dict get $memo $net] }
    dict set memo $net {}
    set found {}
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $port]
        if {[dict exists $foreign $name]} { lappend found $name }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $stops $cell]} {
            if {[dict exists $foreign $cell]} { lappend found $cell }
            continue
        }
        foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
            set inner [get_nets -quiet -of_objects $input]
            if {[llength $inner]} { lappend found {*}[sources [get_full_name $inner]] }
        }
    }
    set found [lsort -unique $found]
    dict set memo $net $found
    return $found
}

set stops [dict create]
foreach cell [all_registers -cells] { dict set stops [get_full_name $cell] 1 }
dict for {clock cells} $gates {
    foreach cell $cells { dict set stops $cell 1 }
}

# A port belongs to the clocks that its timed paths start or end at.
set input_clocks [dict create]
foreach port [all_inputs] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
        set clock [get_property $path startpoint_clock]
        if {[llength $clock]} { dict lappend input_clocks [get_full_name $port] [get_name $clock] }
    }
}
set output_clocks [dict create]
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 20] {
        set clock [get_property $path endpoint_clock]
        if {[llength $clock]} { dict lappend output_clocks [get_name $clock] $port }
    }
}

set untimed {}
set traced 0
foreach {from to} {clk hclk hclk clk} {
    set foreign [dict create]
    foreach cell [all_registers -clock $from -cells] { dict set foreign [get_full_name $cell] 1 }
    dict for {port clocks} $input_clocks {
        if {$from in $clocks} { dict set foreign $port 1 }
    }
    set memo [dict create]
    set data_pins [all_registers -clock $to -data_pins]
    if {[dict exists $gates $to]} {
        foreach cell [dict get $gates $to] {
            lappend data_pins {*}[get_pins [list $cell/ENA $cell/SE]]
        }
    }
    if {[dict exists $output_clocks $to]} {
        lappend data_pins {*}[lsort -unique [dict get $output_clocks $to]]
    }
    foreach pin $data_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set end [get_full_name $pin]
        foreach start [sources [get_full_name $net]] {
            incr traced
            if {![dict exists $pairs [list $start $end]]} {
                lappend untimed "$start to $end"
            }
        }
    }
}

# ---------------------------------------------------------------- listing
set outside {}
set unbounded {}
set unlisted {}
set hold_wrong {}
set counts [dict create]
puts $report ""
puts $report [format "%-58s %-10s %-16s %-8s %10s  %s" endpoint direction crossing cover slack startpoint]
foreach row [lsort -index 1 $rows] {
    lassign $row start end direction bounded slack holds
    set crossing [expr {[dict exists $capture_of $end] ? [dict get $capture_of $end] : "-"}]
    set source   [expr {[dict exists $launch_of $start] ? [dict get $launch_of $start] : "-"}]
    set cover    [expr {$bounded ? "bounded" : "timed"}]
    puts $report [format "%-58s %-10s %-16s %-8s %+10.1f  %s" $end $direction $crossing $cover $slack $start]

    if {$bounded} {
        dict lappend counts $direction $end
        if {$crossing eq "-" || $crossing ne $source} { lappend outside "$start to $end" }
        if {$holds} { lappend hold_wrong "$start to $end keeps a hold check" }
    } else {
        if {$holds == 0} { lappend hold_wrong "$start to $end is timed for setup only" }
        if {$crossing ne "-" && $crossing eq $source} {
            lappend unbounded "$start to $end"
        } else {
            lappend unlisted [list $slack "$start to $end"]
        }
    }
}
puts $report ""

proc first {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])" : ""}
}

set summary {}
foreach direction {clk>hclk hclk>clk} {
    set ends [expr {[dict exists $counts $direction] ? [lsort -unique [dict get $counts $direction]] : {}}]
    set cells [lsort -unique [lmap end $ends { owner $end }]]
    lappend summary "$direction [llength $ends] on [llength $cells] cells"
    puts $report "bounded $direction: [llength $ends] endpoints on [llength $cells] cells"
}

# ---------------------------------------------------------------- verdicts
verdict exception_scope [expr {![llength $outside]}] \
    "[join $summary {, }]; [llength $outside] bounded pairs outside the crossings[first $outside]"
verdict crossing_bounds [expr {![llength $unbounded] && ![llength $hold_wrong]}] \
    "[llength $unbounded] crossing pairs timed as synchronous[first $unbounded], [llength $hold_wrong] hold checks wrong[first $hold_wrong]"
set worst [lindex [lsort -real -index 0 $unlisted] 0]
verdict unlisted_paths [expr {![llength $unlisted]}] \
    "[llength $unlisted] timed pairs between the clocks outside the crossings[expr {[llength $worst] ? [format {, worst %+.1f ps (%s)} {*}$worst] : ""}]"
verdict untimed_paths [expr {$traced > 0 && ![llength $untimed]}] \
    "$traced pairs traced in the netlist, [llength $untimed] neither bounded nor timed[first $untimed]"

close $report
exit $failed
