# ============================================================================
# report.tcl : timing, clock and area summary of a slice stage
# ============================================================================

# Writes the stage's path, limit and clock reports and prints one summary
# line per corner, which the Makefile shows.
proc report_stage {stage} {
    global build corners hold_cell_prefix macro_masters
    set reports $build/reports
    file mkdir $reports

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
        > $reports/${stage}_electrical.rpt

    set clock_report $reports/${stage}_clock.rpt
    report_clock_latency -digits 1 > $clock_report
    foreach corner $corners {
        report_clock_skew -corner $corner -digits 1 >> $clock_report
    }

    # Register clock arrivals, midway between early and late, as the port
    # budgets see them. Clock gates and SRAMs are left out.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        dict for {corner pins} [::clock_arrival::sinks clk] {
            set pins [dict filter $pins script {pin time} {
                expr {[get_property [$pin instance] ref_name] ni $macro_masters}
            }]
            set times [dict values $pins]
            puts [format "summary %-8s %-2s insertion %6.1f mean %6.1f least %6.1f skew %5.1f" $stage $corner \
                [tcl::mathfunc::max {*}$times] [::clock_arrival::mean $pins] [tcl::mathfunc::min {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
    }

    foreach corner $corners {
        puts [format "summary %-8s %-2s setup %7.1f tns %8.1f  hold %7.1f tns %8.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }

    # Cells and hold cells, without taps and fill
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set hold_cells 0
    set hold_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match ${hold_cell_prefix}* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "summary %-8s cells %d area %.1f um2, hold cells %d area %.1f um2 (%.1f%%)" $stage \
        $cells $cell_area $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    report_design_area
}
