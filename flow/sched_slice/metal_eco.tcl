# ============================================================================
# metal_eco.tcl : grant count clear on read, by spares and metal
# ============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] .. eco_edit.tcl]
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------- timing before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/10_eco_before.spef
read_spef  $reports/10_eco_before.spef
report_stage 10_eco_before

# ---------------------------------------------------------------- registers
eco_index $block
set count_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend count_flops [eco_inst "u_grant_out.grant_count\[$bit\]\$*"]
}
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [eco_output [eco_inst "u_ring_stop.in_address\[$bit\]\$*"] QN]
}
set write_n    [eco_output [eco_inst "u_ring_stop.in_write\$*"] QN]
set take       [[[eco_inst u_ring_stop.u_request_gate.u_icg] findITerm ENA] getNet]
set count_gate [eco_inst u_grant_out.u_count_gate.u_icg]
set count_enable [[$count_gate findITerm ENA] getNet]

# The count's synchronous reset, rst_n_stage1 after its buffers, is an AND
# input of the gate in front of most count flops. Those inputs move to a
# reset that also falls while a read samples the count. A flop whose gate
# takes the reset otherwise gets an AND of its data and the read's
# complement. Bit 0 then takes the grant of that cycle through an AO21.
set reset_nets [eco_register_tree [eco_inst "rst_n_stage1\$*"]]
set reset_pins {}
set gated_flops {}
foreach flop $count_flops {
    set data [[$flop findITerm D] getNet]
    if {[llength [$data getITerms]] != 2} {
        error "eco: [$data getName] feeds more than [$flop getName]"
    }
    set gate [eco_driver $data]
    set pins [lmap iterm [$gate getITerms] {
        expr {[$iterm isInputSignal] && [dict exists $reset_nets [[$iterm getNet] getName]] ? $iterm : [continue]}
    }]
    set master [[$gate getMaster] getName]
    if {[llength $pins] == 1 && ([string match AND* $master] ||
            ([string match OA* $master] && [[[lindex $pins 0] getMTerm] getName] in {B C}))} {
        lappend reset_pins [lindex $pins 0]
    } else {
        lappend gated_flops $flop
    }
}
set reset [[lindex $reset_pins 0] getNet]
puts "eco: reset [$reset getName], [llength $reset_pins] count gates, [llength $gated_flops] flops gated"

# ---------------------------------------------------------------- patch
# GRANT_COUNT is read when a request for offset 0x480 that is not a write
# takes the slot. The flops hold QN, so the offset's zeros are the QN nets.
global_route -start_incremental

set count_gates [lmap iterm $reset_pins {$iterm getInst}]
set first      [lindex $count_flops 0]

set low1   [eco_gate nand4 offset_high_n  [lmap bit {11 9 8 6} {lindex $address $bit}]]
set low2   [eco_gate nand4 offset_mid_n   [lmap bit {5 4 3 2} {lindex $address $bit}]]
set low3   [eco_gate nand3 offset_low_n   [list [lindex $address 1] [lindex $address 0] $write_n]]
set zeros  [eco_gate nor3  offset_zeros   [list $low1 $low2 $low3]]
set ones   [eco_gate nor2  offset_ones    [list [lindex $address 10] [lindex $address 7]]]
set taken  [eco_gate and2  count_take     [list $take $reset]]
set read_n [eco_gate nand3 count_read_n   [list $zeros $ones $taken]]
set read   [eco_gate inv0  count_read     [list $read_n] [list $count_gate $first]]
set clear  [eco_gate and2  count_clear_n  [list $reset $read_n] $count_gates]
set clear  [eco_gate buf   count_reset    [list $clear] $count_gates]
foreach iterm $reset_pins {
    eco_move $iterm $clear
}

# The gated flops take the read's complement through a spare buffer, which
# keeps the slow edge of a NAND3 with eight loads off the reset path.
set far_read_n [eco_gate buf count_read_n_far [list $read_n] $gated_flops]
foreach flop $gated_flops {
    set data [[$flop findITerm D] getNet]
    regexp {grant_count\\?\[([0-9]+)\\?\]} [$flop getName] -> bit
    eco_move [$flop findITerm D] [eco_gate {and2 ao21 ao22} count_bit$bit [list $data $far_read_n] [list $flop]]
}

set enable [eco_gate or2 count_enable [list $count_enable $read] [list $count_gate]]
eco_move [$count_gate findITerm ENA] $enable

set first_data [[$first findITerm D] getNet]
set first_next [eco_gate ao21 count_first [list $read $count_enable $first_data] [list $first]]
eco_move [$first findITerm D] $first_next

# ---------------------------------------------------------------- route
# Only wires change. Cells and fill stay where they are.
eco_route $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
eco_report $reports/10_eco_spares.rpt

# ---------------------------------------------------------------- save
set final $build/final
file mkdir $final
write_db      $final/sched_slice.odb
write_def     $final/sched_slice.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $final/sched_slice.v

check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/sched_slice.spef
read_spef  $final/sched_slice.spef
report_stage 10_eco
